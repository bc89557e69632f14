SYNTH_TOOL = gatesyn
PNR_TOOL = laypnr
SIM_TOOL = poppy
EQUIV_TOOL = eqcheck

SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN = $(PNR_TOOL) -exit -no_splash -threads $(THREADS)

# checks at the end of the CI flow: a constraint that matches nothing stops the run, and the
# tool's own closing checks are narrowed to clocking, since the cells are not yet legal
PNR_CHECK_RUN = $(PNR_TOOL) --no-guess --allow STA-9764 -exit -no_splash -threads $(THREADS)
PNR_CHECK_HOOK = tools/ci_checks_run.tcl
