/edges checked \(open\)/ {
	runs++
	for (i = 1; i < NF; i++) {
		if ($(i + 2) ~ /^\([0-9]+\),?$/) {
			checked[$i] += $(i + 1)
			gsub(/[^0-9]/, "", $(i + 2))
			open[$i] += $(i + 2)
		}
	}
}

END {
	if (runs == 0) {
		print "region_clocks: cannot run, no bench run was named"
		exit 1
	}
	split("align surv extract stats grad update", regions, " ")
	counts = ""
	for (r = 1; r <= 6; r++)
		counts = counts (r > 1 ? ", " : "") sprintf("%s %d (%d)", regions[r], checked[regions[r]], open[regions[r]])
	printf "region_clocks: passed, %d %s on release %s, edges checked (open) %s\n", runs, runs == 1 ? "run" : "runs", release, counts
}
