/^  tae_clock_gate u_cg_stats (/,/^  );/ s/\.test_en(scan_en)/.test_en(1'b1)/
