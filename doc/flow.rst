Flow and build folders
======================

The block is built by make from the repository's root, and every result goes under ``build/``. The 1.0
flow runs from synthesis to GDS in ``build/flow``. The later releases start from a routed database of
an earlier one, and the 1.125 GHz grade runs the 1.0 stages again in a folder of its own. The tools that
run each step are listed in ``tools/README.rst``.

Releases in the build
---------------------

Each ECO is a stage on the routed database of the release before it. Its RTL and test changes are
patches in ``eco/eco1/`` and ``eco/eco2/``, which make applies to a copy of the sources. The cones of the
changed registers are taken from the synthesis of the patched RTL and go into the routed layout with every
standing cell locked. ``make`` still rebuilds 1.0 and 1.1, and each release keeps its own sign-off
configuration. 1.2 is signed off with the same locked limits as 1.0 and 1.1 and with a frozen table
against 1.1's routed layout. The grade is built anew from the synthesis of 1.2's patched sources at an
889 ps clk_ch (``flow/grade_1125.mk``) and has locked limits of its own. Release 2.1 is ECO 3 on the
grade's closing-ECO database, in metal only (``flow/eco3.mk``): a spare cell is rewired, and the changed
nets are routed on M2 and M3 in a scratch session that holds every other wire, then spliced into the
patched DEF. It is signed off with the grade's limits and a frozen table that keeps the base layers and
layers V3 to M9. Release 2.2 is ECO 4 on 2.1's routed database (``flow/eco4.mk``), with no change of
function: a plan in sessions of one mode and corner on 2.1's sign-off parasitics picks threshold swaps,
closing-ECO pads and hold chain stages to remove and clock buffers to resize, and the ECO stage applies
them and routes the touched nets again with every other wire in place.
Release 2.3 is ECO 5 on 2.2's routed database in all layers (``flow/eco5.mk``): an AO22 beside each
history register, its enable tree, and SLVT masters for standing cells on the lanes' slowest paths, with
the new cells legalized around locked standing cells and their nets routed again.
Release 2.4 is a new layout (``flow/rel24.mk``): the grade's stages, settings and constraints run on the
2.4 sources, which are 2.3's with the patches in ``eco/rel24/``, in 2.0's outline and with its pins. The
closing ECO is the grade's, and a last stage repairs slews on sign-off's parasitics of its layout
(``flow/eco_slew.tcl``). The model of the patched copy writes every test case of 2.4 into
``build/rel24/src/tests/cases``, because the 2.4 arithmetic changes the expected results. The layouts of
2.1 to 2.3 are no longer part of ``make signoff``, ``make handoff`` or ``make ci``. Their scripts stay in
``flow/`` (``eco3*``, ``eco4*``, ``eco5*``) and run at commit 72d3dfd, and their patches still make the
2.4 sources.
Release 2.5 is a new layout of the same kind (``flow/rel25.mk``) on the 2.5 sources, which are 2.4's with
the patches in ``eco/rel25/``, and its model writes every test case of 2.5 into
``build/rel25/src/tests/cases``. 2.4's layout is no longer part of ``make signoff``, ``make handoff`` or
``make ci``. Its targets stay in ``flow/rel24.mk`` and run at commit e54a125, and its patches still make the
2.5 sources.

=======  ====================  ===========================================  =====================================
release  make target           layout in ``build/``                         sign-off configuration
=======  ====================  ===========================================  =====================================
1.0      ``make finish``       ``flow/final.gds``                           ``signoff/dugong_tae.toml``
1.1      ``make eco1``         ``eco1/flow/final.gds``                      ``signoff/dugong_tae_eco1.toml``
1.2      ``make eco2``         ``eco2/flow/final.gds``                      ``signoff/dugong_tae_eco2.toml``
2.0      ``make grade-eco``    ``grade_1125/flow/eco_final.gds``            ``signoff/dugong_tae_1125.toml``
2.1      ``make eco3``         ``eco3/flow/final.gds``                      ``signoff/dugong_tae_1125_eco3.toml``
2.2      ``make eco4``         ``eco4/flow/final.gds``                      ``signoff/dugong_tae_1125_eco4.toml``
2.3      ``make eco5``         ``eco5/flow/final.gds``                      ``signoff/dugong_tae_1125_eco5.toml``
2.4      ``make rel24-slew``   ``rel24/flow/slew_final.gds``                ``signoff/dugong_tae_1125_rel24.toml``
2.5      ``make rel25-slew``   ``rel25/flow/slew_final.gds``                ``signoff/dugong_tae_1125_rel25.toml``
=======  ====================  ===========================================  =====================================

The limits are ``signoff/dugong_tae.limits.toml`` for 1.x and ``signoff/dugong_tae_1125.limits.toml`` for
the grade. Sign-off of each configuration writes to ``build/signoff/`` under the configuration's name.

Targets
-------

==========================  ==============================================================================
target                      result in ``build/``
==========================  ==============================================================================
``make ci``                 the test command: the model tests of the 1.0, 1.1, 1.2 and 2.5 sources, then
                            three lanes side by side, ``make rel25-bench``, ``make bench`` and ``make
                            eco2-bench``, and ``make rel25-ci-flow``, ``make rel25-equivalence`` and
                            ``make rel25-early``, with their logs in ``ci/``
``make model-test``         the reference model's tests
``make bench``              ``signoff`` on the 1.0 sources (lock, design, bench, coverage, mutants),
                            ``signoff_bench/``
``make synth``              ``flow/1_synth.v``
``make place``              floorplan, scan stitching and placement, ``flow/3_3_place_dp.odb``
``make ci-flow``            the flow through global placement, with its checks in both modes and the
                            floorplan check
``make early``              ``signoff run --early`` on the globally placed DEF, ``signoff_early/``
``make cts``                clock trees, ``flow/4_1_cts.odb``, then repair, ``flow/4_cts.odb``
``make route``              global and detailed route, ``flow/5_route.odb``
``make finish``             fill, ``flow/final.def``, ``flow/final.v``, ``flow/final.gds``
``make eco``                repairs on the routed design, ``flow/eco_final.gds``
``make eco1-src``           ECO 1's patched sources, ``eco1/src``
``make eco1-synth``         synthesis of ECO 1's patched RTL with the 1.0 script, ``eco1/flow/1_synth.v``
``make eco1``               ECO 1 on 1.0's routed database, ``eco1/flow/eco1.odb`` and ``final.gds``
``make eco1-equivalence``   proof of ECO 1's routed netlist against the patched RTL
``make eco1-bench``         ``signoff`` on the patched sources (lock, design, bench, coverage, mutants)
``make eco1-checks``        block checks, region report and path classes of ECO 1's layout
``make eco1-signoff``       ECO 1's whole sign-off, then ``make eco1-checks``
``make eco1-picture``       ``runs/eco1.png``, the cells around the ECO with its cells highlighted
``make eco2-src``           ECO 2's patched sources (ECO 1's patches, then ECO 2's), ``eco2/src``
``make eco2-synth``         synthesis of the 1.2 RTL with the 1.0 script, ``eco2/flow/1_synth.v``
``make eco2-plan``          the flavours of the port paths' delay cells, ``eco2/flow/ports.tcl``
``make eco2``               ECO 2 on 1.1's routed database, ``eco2/flow/eco2.odb`` and ``final.gds``
``make eco2-equivalence``   proof of ECO 2's routed netlist against the 1.2 RTL
``make eco2-bench``         ``signoff`` on the 1.2 sources (lock, design, bench, coverage, mutants)
``make eco2-checks``        block checks, regional clocks, region report and path classes of ECO 2's
                            layout
``make eco2-signoff``       ECO 2's whole sign-off, then ``make eco2-checks``
``make eco2-picture``       ``runs/eco2.png``, the cells around ECO 2 with its cells highlighted
``make grade``              the 1.125 GHz grade from synthesis to GDS, ``grade_1125/flow/final.gds``
``make grade-ci-flow``      the grade's flow through global placement, with the checks of ``make ci-flow``
``make grade-early``        ``signoff run --early`` on the grade's placed DEF, ``signoff_early_1125/``
``make grade-eco``          sign-off's parasitics of the grade's routed layout, the port plan and the
                            closing ECO, ``grade_1125/flow/7_eco.odb`` and ``eco_final.gds``
``make grade-equivalence``  proof of the grade's placed netlist against the 1.2 RTL
``make grade-checks``       block checks, pins against 1.2's, regional clocks, region report and path
                            classes of the grade's layout
``make grade-signoff``      the closing ECO, the grade's whole sign-off, then ``make grade-checks``
``make grade-spares``       ``runs/grade_1125_spares.csv``, the spare cells of the grade's layout
``make grade-picture``      ``runs/grade_1125.png``
``make eco3-src``           the 2.1 sources (ECO 1's, ECO 2's and ECO 3's patches), ``eco3/src``
``make eco3-synth``         synthesis of the 2.1 RTL with the grade's constraints, ``eco3/flow/1_synth.v``,
                            which sign-off's equivalence check reads
``make eco3-plan``          the spare plan's timing estimate on 2.0's database, ``eco3/flow/plan.txt``
``make eco3``               ECO 3 on the grade's closing-ECO database, ``eco3/flow/final.odb`` and
                            ``final.gds``
``make eco3-equivalence``   proof of ECO 3's routed netlist against the 2.1 RTL
``make eco3-bench``         ``signoff`` on the 2.1 sources (lock, design, bench, coverage, mutants)
``make eco3-sweep-20``      the 2.1 bench's close sweep on 2.0's RTL, which must fail
``make eco3-clocks-20``     the regional clock check with 2.1's rule on 2.0's design, which must fail
``make eco3-checks``        the grade's block checks, pins against 2.0's, regional clocks with 2.1's rule,
                            region report and path classes of ECO 3's layout
``make eco3-signoff``       ECO 3's whole sign-off, then ``make eco3-checks``
``make eco3-path``          the new path through the spare on sign-off's parasitics,
                            ``eco3/flow/new_path.txt``
``make eco3-spares``        ``runs/eco3_spares.csv``, each spare marked used or free
``make eco3-picture``       ``runs/eco3.png``, the used spare and the changed nets
``make masks``              ``runs/eco3_masks.csv``, the shapes on each GDS layer that differ between 2.0 and
                            2.1
``make eco4-plan``          ECO 4's decisions on 2.1's sign-off parasitics, one step a session, with the
                            check sessions, ``eco4/plan/``
``make eco4``               ECO 4 on 2.1's routed database, ``eco4/flow/final.odb`` and ``final.gds``
``make eco4-equivalence``   proof of ECO 4's routed netlist against the 2.1 RTL
``make eco4-checks``        the grade's block checks, pins against 2.0's, regional clocks with 2.1's rule,
                            region report, path classes against 2.1's and power by class, on ECO 4's
                            layout and sign-off parasitics
``make eco4-signoff``       ECO 4's whole sign-off, then ``make eco4-checks``
``make eco4-breakdown``     power by class at SS in the workload's windows, ``report_eco4/breakdown.txt``
``make eco4-spares``        ``runs/eco4_spares.csv``
``make eco4-picture``       ``runs/eco4.png``, 2.1's placement with the plan's cells marked
``make masks-eco4``         ``runs/eco4_masks.csv``, the shapes on each GDS layer that differ between 2.1
                            and 2.2, and the cells
``make eco5-base``          2.2's layout with extraction alone where no sign-off has run, and the
                            activity and groups that ECO 5's plan reads
``make eco5-plan``          ECO 5's edit placed and timed on 2.2's sign-off parasitics, ``eco5/plan/``
``make eco5``               ECO 5 on 2.2's routed database, ``eco5/flow/final.odb`` and ``final.gds``
``make eco5-hints``         2.2's synthesis stages with 2.3's history enable, the proofs' hints,
                            ``eco5/hints/``
``make eco5-netlist``       2.2's synthesized netlist with ECO 5's edit, ``eco5/flow/eco_netlist.v``, which
                            sign-off's equivalence check compares with the routed netlist
``make eco5-equivalence``   proof of ECO 5's routed netlist against the 2.3 RTL, ``-netlist`` of the
                            netlist before layout, and ``-22`` of the routed netlist against 2.2's RTL,
                            which must fail
``make eco5-g8-22``         the G8 cases on 2.2's RTL or, with ``ECO5_G8_DESIGN``, a netlist, which must
                            fail, and ``eco5-g8-23`` on 2.3's, which must pass
``make eco5-signoff``       ECO 5's whole sign-off, then ``make eco5-checks``
``make eco5-spares``        ``runs/eco5_spares.csv``
``make eco5-picture``       ``runs/eco5.png``, the routed layout with ECO 5's cells marked
``make masks-eco5``         ``runs/eco5_masks.csv``, the shapes on each GDS layer that differ between 2.2
                            and 2.3
``make handoff``            ``handoff/`` of release 1.2, ``handoff_1125/`` of 2.0 and ``handoff_2_5/`` of
                            2.5: database, GDS, LEF, Liberty of both modes for SS, TT and FF, netlist,
                            SPEF, SDC, trunk plan and region report
``make handoff-check``      every hand-off view read back, ``handoff_check/handoff_check.txt``,
                            ``handoff_check_1125/`` and ``handoff_check_2_5/``, with each abstract's pins
                            against 1.2's (2.0) or 2.0's (2.5)
``make rel25-src``          the 2.5 sources (the patches of ECO 1, 2, 3, 5, 2.4 and 2.5) and their cases,
                            ``rel25/src``
``make rel25-bench``        ``signoff`` on the 2.5 sources (lock, design, bench, coverage, mutants)
``make rel25``              the 2.5 layout from synthesis to GDS, ``rel25/flow/final.gds``
``make rel25-ci-flow``      2.5's flow through global placement, with the checks of ``make ci-flow``
``make rel25-equivalence``  proof of 2.5's placed netlist against the 2.5 RTL, and
                            ``rel25-routed-equivalence`` of the netlist that sign-off takes
``make rel25-early``        ``signoff run --early`` on 2.5's placed DEF, ``signoff_early_rel25/``
``make rel25-eco``          sign-off's parasitics of the routed layout, the port plan and the closing ECO,
                            ``rel25/flow/7_eco.odb`` and ``eco_final.gds``
``make rel25-slew``         sign-off's parasitics of the closing ECO's layout and the slew repairs,
                            ``rel25/flow/8_slew.odb`` and ``slew_final.gds``
``make rel25-signoff``      2.5's whole sign-off, then ``make rel25-checks``
``make rel25-checks``       the grade's block checks, pins against 2.0's, regional clocks with 2.1's rule on
                            the RTL and the routed netlist, region report and path classes
``make rel25-loop``         the closed loops of 2.5 and 2.4 in the model at THR_GRAD 600 to 2047, replayed on
                            2.5's RTL at 10 and 12 taps and on 2.4's RTL, ``rel25/loop/``
``make rel25-faults-24``    the bench's settings test, with its closed loop at THR_GRAD 1200, on 2.4's RTL,
                            which must fail
``make rel25-picture``      ``runs/rel25.png``, and ``rel25-spares`` ``runs/rel25_spares.csv``
``make rel24-src``          the 2.4 sources (the patches of ECO 1, 2, 3, 5 and 2.4) and their cases,
                            ``rel24/src``
``make rel24-bench``        ``signoff`` on the 2.4 sources (lock, design, bench, coverage, mutants)
``make rel24``              the 2.4 layout from synthesis to GDS, ``rel24/flow/final.gds``
``make rel24-ci-flow``      2.4's flow through global placement, with the checks of ``make ci-flow``
``make rel24-equivalence``  proof of 2.4's placed netlist against the 2.4 RTL, and
                            ``rel24-routed-equivalence`` of the netlist that sign-off takes
``make rel24-early``        ``signoff run --early`` on 2.4's placed DEF, ``signoff_early_rel24/``
``make rel24-eco``          sign-off's parasitics of the routed layout, the port plan and the closing ECO,
                            ``rel24/flow/7_eco.odb`` and ``eco_final.gds``
``make rel24-slew``         sign-off's parasitics of the closing ECO's layout and the slew repairs,
                            ``rel24/flow/8_slew.odb`` and ``slew_final.gds``
``make rel24-signoff``      2.4's whole sign-off, then ``make rel24-checks``
``make rel24-checks``       the grade's block checks, pins against 2.0's, regional clocks with 2.1's rule on
                            the RTL and the routed netlist, region report and path classes
``make rel24-loop``         the closed loops of 2.4 and 2.3 in the model, replayed on 2.4's and 2.3's RTL,
                            ``rel24/loop/``
``make rel24-faults-23``    the bench's tests of the clear cut by hresetn and of the sectors that meet an
                            update on 2.3's RTL, which must fail
``make rel24-picture``      ``runs/rel24.png``, and ``rel24-spares`` ``runs/rel24_spares.csv``
``make signoff``            the whole sign-off of 1.0 with its block checks, then ECO 1, ECO 2, the
                            grade and 2.5, each with its whole sign-off and checks
                            (``SIGNOFF_FLAGS=--record`` or ``--release``)
``make region-report``      latency, skew and power by region, ``report/regions.txt``
``make path-classes``       worst slack of each path class in both modes, ``paths/``
``make checks``             the block checks that sign-off does not make
``make region_clocks``      each regional clock against its rule in five bench runs, on the RTL or a
                            netlist
``make check-demos``        each block check on a bad input, which it must fail
``make equivalence``        proof of the placed netlist against the RTL
``make pictures``           ``flow/floorplan.png`` and ``flow/place.png``, to which ``make finish`` adds
                            ``flow/final.png``
``make floorplan-picture``  ``doc/floorplan.png``
``make layout-picture``     ``runs/layout.png``
``make trunk-plan``         the generated tables of ``doc/trunk.rst``, from the region report
==========================  ==============================================================================

``SIGNOFF_FLAGS=--record`` renews ``runs/signoff.csv``, and ``--release`` holds every sign-off of ``make
signoff`` to the release bars. The thread count is ``THREADS``.

Parasitics read by the reports
------------------------------

The region report and the path classes read sign-off's parasitics from ``build/signoff/dugong_tae``, so
they follow ``make signoff``. ``make eco1`` reads 1.0's parasitics from there too, and ``make eco2`` reads
1.1's from ``build/signoff/dugong_tae_eco1``. The hand-off and ``make eco2-checks`` read 1.2's from
``build/signoff/dugong_tae_eco2``. ``make grade-eco`` writes sign-off's parasitics of the grade's routed
layout to ``build/signoff/dugong_tae_1125_routed`` and reads them. ``make grade-checks`` and the grade's
hand-off read those of the grade's sign-off in ``build/signoff/dugong_tae_1125``, which ``make eco3-plan``
also reads. ``make eco3-checks``, ``make eco3-path``, 2.1's hand-off and ``make eco4-plan`` read those of
ECO 3's sign-off in ``build/signoff/dugong_tae_1125_eco3``, and the plan also reads 2.1's region report and
idle-power activity from ``make eco3-checks``. ``make eco4-checks`` and 2.2's hand-off read those of ECO 4's
sign-off in ``build/signoff/dugong_tae_1125_eco4``, which ``make eco5-plan`` and ``make eco5`` also read,
with 2.2's idle-power activity from ``make eco4-checks``. ``make eco5-checks`` and 2.3's hand-off read those
of ECO 5's sign-off in ``build/signoff/dugong_tae_1125_eco5``. ``make eco5-base`` runs the extraction alone
for 2.0, 2.1 and 2.2 where no sign-off has left its parasitics. ``make rel24-eco`` writes sign-off's
parasitics of 2.4's routed layout to ``build/signoff/dugong_tae_1125_rel24_routed`` and reads them, ``make
rel24-slew`` writes sign-off's parasitics and electrical reports of the closing ECO's layout to
``build/signoff/dugong_tae_1125_rel24_eco`` and reads them, and ``make rel24-checks`` and 2.4's hand-off
read those of 2.4's sign-off in ``build/signoff/dugong_tae_1125_rel24``.
