Region report and hand-off views
================================

Both ran on the layout of commit e42ebd1 and the parasitics of its whole sign-off
(``runs/closure.rst``), at THREADS = 4: ``make region-report``, ``make handoff`` and
``make handoff-check``, with the build and sign-off folders of that run given as ``FLOW_BUILD`` and
``SIGNOFF_OUT``.

Region report
-------------

The report times each corner in a session of its own on sign-off's SS and FF parasitics, and takes the
power of the standard cells from the workload's idle and busy windows at SS. Combinational cells count
with the group of the registers that they feed, clock buffers with the tree that they drive, and the
trunk, the port buffers and the hold chains on the ports have rows of their own. Latencies are in ps
from the clock port, and power in mW.

.. code-block:: text

   group         trunk SS  trunk FF  leaf min  leaf max  skew  registers  macro pins  cells  idle   busy    idle share
   align            117.9      76.1     253.3     258.9   5.6        323           3    815  0.005   0.896   0.5%
   surv             102.3      62.0     250.7     267.2  16.5        190           2    944  0.005   0.733   0.7%
   extract          123.2      80.7     263.6     270.1   6.5       3193           0  19401  0.230  12.023   1.9%
   stats            125.7      83.5     277.3     297.6  20.3        386           8   2666  0.014   1.025   1.4%
   grad             108.3      67.1     250.4     260.3   9.9       2235           0  21863  0.546  13.460   4.1%
   update           126.8      84.2     267.0     270.7   3.7        573           0   2533  0.018   0.902   2.0%
   detport           69.6      41.7     126.6     127.5   0.9         71           0    390  0.143   0.199  72.0%
   control          123.3      82.2     267.3     268.9   1.6        230           0   1110  0.380   0.381  99.7%
   hclk              41.9      22.6     104.9     106.2   1.3        260           0   1362  0.100   0.099 100.1%
   trunk                -         -         -         -     -          -           -     11  0.064   0.064 100.0%
   port_buffer          -         -         -         -     -          -           -    434  0.012   0.060  19.9%
   port_hold            -         -         -         -     -          -           -    888  0.121   0.576  21.0%
   unattributed         -         -         -         -     -          -           -      0  0.000   0.000      -
   total                -         -         -         -     -       7470           -  52417  1.638  30.420   5.4%

The six gates lie 24.5 ps apart at SS and 22.2 ps at FF. Every standard cell is attributed, against 19.4
of 31.2 mW busy under "other" in the idle-power check's table by instance name before. 798 cells (0.249
mW busy) feed more than one group and count with the group that takes most of their loads, and 158 feed
no register and count with their drivers' groups. A region's row holds its gate and enable registers too.
On a layout without the statistics gate the report stops with ``region-report: cannot run, no cell
u_cg_stats.u_icg`` (``make demo-region-report``). The trunk plan (``doc/trunk.rst``) takes its
latencies from this run.

Hand-off views
--------------

``make handoff`` wrote the routed database, the GDS, the abstract, Liberty at SS, TT and FF (each in a
session of its own, on sign-off's parasitics of that corner), the netlist, sign-off's SPEF and the SDC of
both modes. The functional SDC names the reference registers that sign-off's helper returned at SS in
place of calling it:

.. code-block:: text

   mean arrival of clk_ch at SS: [list -clock clk_ch -reference_pin [get_pins {u_grad.x_hist[1][6][9]$_DFF_P_/CLK}]]
   mean arrival of hclk at SS: [list -clock hclk -reference_pin [get_pins {u_ahb.maint_rdata1[22]$_SDFFE_PP0P_/CLK}]]

``make handoff-check`` read every view back and passed:

.. code-block:: text

   outline 118.368 by 177.120 um in the abstract, the same in the GDS
   455 pins in the abstract, 474 pin shapes and 455 labels in the GDS
   dugong_tae_ss.lib: 453 pins, clock pins clk_ch hclk, arcs of 415 interface ports (12 without paths, so without arcs)
   parasitics and func constraints at SS: 0 messages
   parasitics and shift constraints at SS: 0 messages
   every view reads back as built

The ports without arcs are the twelve that no path reaches (hburst, hprot, htrans[0], hwdata[31:28]). The
port slacks of a small top around each Liberty view, with the budgets as port delays, against sign-off's
worst slack of each interface (view minus sign-off, ps):

===========================  ===========  ===========  ===========
interface                    SS           TT           FF
                             setup/hold   setup/hold   setup/hold
===========================  ===========  ===========  ===========
detector inputs              -0.2 / +0.4  -0.2 / +0.3  -0.3 / +0.4
detector outputs             -0.2 / +0.0  -0.1 / -0.1  -0.0 / -0.1
equalizer and strobe inputs  +0.0 / +0.4  -0.1 / +0.1  -1.2 / +1.0
equalizer outputs            -0.4 / -0.0  -0.3 / -0.1  +1.0 / -1.0
bus inputs                   +1.0 / -0.9  +0.3 / +0.5  +0.1 / +0.5
bus outputs                  -0.5 / +0.2  -0.1 / +0.0  -0.2 / -0.3
===========================  ===========  ===========  ===========

Sign-off's table holds only the worst path of each end, so a port whose path is not the worst at its end
is left out of that comparison (most bus inputs, and sec_gate and sec_strobe for hold). For 50 such
ports the view reads lower than sign-off's row for the port, by up to 43.7 ps (hready setup at SS),
which is pessimistic for the chip level. The timing views hold the functional mode only. A copy of the
views of the b86b787 layout with one LEF pin moved by 0.1 um, one hold arc taken out and one port name
misspelt in the SDC failed the check with 15 lines. On those views the comparison had come within
1.4 ps of sign-off.

Release 1.1
-----------

The hand-off now carries ECO 1's layout (``HANDOFF_DB`` is ``build/eco1/flow/eco1.odb``) and the parasitics
of the ECO's whole sign-off. ``make handoff`` and ``make handoff-check`` ran on the layout of commit 8974fbf
at THREADS = 4 and passed, every view reading back as built. The outline, pins, arcs and messages are those
of 1.0 above, the reference registers are ``u_grad.x_hist[1][6][9]`` for clk_ch and
``u_ahb.tgt_shift_reg[3]`` for hclk, and the port slacks of the views lie within 1.2 ps of sign-off's worst
slack of each interface at every corner:

.. code-block:: text

   interface                    check  SS                       TT                       FF
                                          view sign-off apart ports    view sign-off apart ports    view sign-off apart ports
   detector inputs              setup      6.6     6.7  -0.2  39   123.2   123.4  -0.2  39   187.6   187.9  -0.3  39
   detector inputs              hold     119.3   118.9  +0.4  39    67.7    67.4  +0.3  39    37.4    37.0  +0.4  39
   equalizer and strobe inputs  setup      8.2     8.2  +0.0  50   144.8   144.9  -0.1  50   209.4   210.6  -1.2  50
   bus outputs                  setup   1236.7  1237.2  -0.5  34  1455.6  1455.8  -0.1  34  1578.7  1578.9  -0.2  34


Release 1.2
-----------

The hand-off carries ECO 2's layout (``build/eco2/flow/eco2.odb``) and the parasitics of its whole sign-off,
and its timing views cover both modes: ``dugong_tae_func_{ss,tt,ff}.lib`` with clk_ch and hclk, and
``dugong_tae_shift_{ss,tt,ff}.lib`` with scan_clk, each written in a place-and-route session of its own with one
corner loaded. ``make handoff`` and ``make handoff-check`` ran on the layout of commit 94bdef2 at THREADS
= 4 (3 minutes) and passed, every view reading back as built. The check compares the port slacks of a
small top around each view with sign-off's worst slack of each interface in both modes, and also requires
each view's minimum period to fall from SS to TT to FF, which a view written with several corners loaded
breaks. Excerpt:

.. code-block:: text

   minimum period of clk_ch in func: SS 913.3, TT 675.5, FF 596.5 ps
   minimum period of scan_clk in shift: SS 1423.9, TT 1036.1, FF 868.5 ps
   parasitics and shift constraints at FF: 0 messages

   Port slacks in ps in func, a top of each func view against sign-off's table of each end's worst path
   interface                    check  SS                       TT                       FF
                                          view sign-off apart ports    view sign-off apart ports    view sign-off apart ports
   detector inputs              setup    149.3   149.6  -0.2  39   203.0   203.2  -0.2  39   232.3   232.5  -0.2  39
   detector inputs              hold      39.0    38.7  +0.2  39    22.2    22.1  +0.1  39    12.7    12.6  +0.1  39
   equalizer and strobe inputs  setup      8.2     8.1  +0.1  50   144.8   145.0  -0.2  50   209.4   210.6  -1.2  50

   Port slacks in ps in shift, a top of each shift view against sign-off's table of each end's worst path
   detector inputs              hold      33.1    33.0  +0.1  39    18.2    18.1  +0.1  39    10.2    10.1  +0.1  39
   equalizer and strobe inputs  hold      15.5    15.3  +0.2  50    15.2    15.1  +0.1  50     6.4     6.3  +0.1  50
   scan inputs                  hold     161.5   158.8  +2.7  16    92.6    90.3  +2.3  16    52.8    51.5  +1.3  16
   view and sign-off: worst slack, then their difference; allowed 3.0 ps

   every view reads back as built

Every interface lies within 2.7 ps of sign-off in both modes (the scan inputs' hold at SS the farthest). The
shift views have no arcs for scan_en and test_mode, which the mode holds high. As in 1.1, a port whose path
is not the worst at its end is left out of the comparison; 50 such ports in func and 47 in shift read lower
in the view than in sign-off's row for the port, by up to 44.4 ps (hready setup at SS), which is
pessimistic for the chip level.

1.125 GHz grade
---------------

``make handoff`` now writes release 1.2's views into ``build/handoff/`` and the grade's into
``build/handoff_1125/``, each with its trunk plan (``trunk_plan.rst``, generated from its routed DEF and
region report) and region report (``regions.txt``); ``make handoff-check`` reads both back. They ran in the
work tree of commit c25d130 at THREADS = 4, on 1.2's layout of commit 94bdef2 and on the grade's closing ECO
(the layout of sign-off 4), and both passed, every view reading back as built. The grade's abstract has 1.2's
size and all 455 of its PIN blocks equal to 1.2's, compared by script. Excerpt of the grade's check:

.. code-block:: text

   minimum period of clk_ch in func: SS 880.0, TT 671.5, FF 591.3 ps
   minimum period of scan_clk in shift: SS 1448.9, TT 1060.5, FF 863.3 ps

   Port slacks in ps in func, a top of each func view against sign-off's table of each end's worst path
   interface                    check  SS                       TT                       FF
                                          view sign-off apart ports    view sign-off apart ports    view sign-off apart ports
   detector inputs              setup     56.1    56.3  -0.2  39   140.1   140.2  -0.1  39   186.6   186.7  -0.1  39
   equalizer and strobe inputs  setup      2.6     2.6  -0.0  50   110.4   111.6  -1.2  50   167.3   169.5  -2.2  50
   detector outputs             setup     32.5    32.4  +0.1  32    97.5    97.6  -0.0  32   133.7   133.7  -0.0  32

   Port slacks in ps in shift, a top of each shift view against sign-off's table of each end's worst path
   equalizer and strobe inputs  hold      16.6    16.5  +0.2  50    13.1    13.0  +0.1  50     6.6     6.5  +0.1  50
   view and sign-off: worst slack, then their difference; allowed 3.0 ps

   every view reads back as built

Every interface of the grade lies within 2.2 ps of sign-off in both modes. As for 1.2, ports whose path is not
the worst at their end are left out of the comparison; 35 of them read up to 36.6 ps lower in the view
(hwrite hold at SS), which is pessimistic for the chip level. The 1.2 views read as in the section above.

Release 2.1 and its mask list
-----------------------------

Release 2.1 is a metal-only ECO on the grade (ECO 3), so its views must keep 2.0's cells, places and pins.
``make handoff`` writes them into ``build/handoff_2_1/`` with the same set of views as 2.0, from
``ECO3_FINAL_DB``, ``ECO3_GDS`` and ``ECO3_DEF`` (``build/eco3/flow/final.{odb,gds,def}``), the parasitics in
``ECO3_SIGNOFF_OUT`` (``build/signoff/dugong_tae_1125_eco3``), the region report in ``ECO3_REGION_REPORT``
(``build/report_eco3``) and the grade's constraints. ``make handoff-eco3`` and ``make handoff-eco3-check``
build and read back 2.1's views alone. The hand-off also carries ``masks.csv``, the mask list of 2.1
against 2.0.

``make handoff-check`` compares the abstract's PIN blocks in direction, layer and shape with those of an
earlier release, 2.1's with 2.0's abstract and 2.0's with 1.2's. It then builds the mask list anew from the
hand-off's GDS and requires it to match both the hand-off's list and the committed ``runs/eco3_masks.csv``
below their first lines, which name the files. It fails if any standard cell or macro of 2.0 is missing or
placed differently in 2.1.

Mask list
~~~~~~~~~

``make masks`` compares two GDS files (``MASKS_FROM``, by default 2.0's ``eco_final.gds``, and ``MASKS_TO``,
by default 2.1's ``final.gds``) and writes ``MASKS_OUT`` (``runs/eco3_masks.csv``) with ``report/masks.py``.
Shapes are compared by exact geometry, with boxes and paths taken as polygons. A shape differs if it is in
one file only, and a shape that moves counts once in each file. The top cells are compared shape by shape
and instance by instance (master, place, orientation and array), and every other cell of the same name is
compared the same way. The layer names come from the kit's layer map (``asap7.lyt``), then from its layer
properties (``asap7.lyp``). Layers 31/0 and 32/0, which have no name in the kit, hold the DEF's six
placement blockages and its detport region.

==================  =====================================================================================
column              meaning
==================  =====================================================================================
layer, name         GDS layer and datatype, and the kit's name for it
from, to            shapes of the layer in each file with the hierarchy expanded, or instances of the
                    group on the ``instances`` rows
differing           shapes in one file only, the sum of the next three columns
top_cell_shapes     shapes of the top cell itself (wires, pin shapes, labels)
instance_shapes     shapes of the instances placed in one file only (standard cells, macros, vias)
cell_layouts        shapes that differ inside cells of the same name
==================  =====================================================================================

The ``instances`` rows count the top cell's instances of standard cells, macros and vias, and under
``differing`` those placed in one file only. A metal-only release has no differing standard cells or
macros.

Both test pairs ran in the work tree of commit 982f2fd, in 45 s each on one core and 0.8 GB:

==========================================  ==============  ===================  ===================
pair                                        layers differ   standard cells       vias
                                                            in one file only     in one file only
==========================================  ==============  ===================  ===================
``eco_final.gds`` against itself            0 of 48         0                    0
grade ``final.gds`` against ``eco_final``   28 of 48        4065                 4794
==========================================  ==============  ===================  ===================

The 4065 standard cells agree with a count of the two DEFs' components by master, place and orientation
(1715 in the routed DEF only and 2350 in the closing ECO's only, which has 635 cells more). Every layer of
the cells therefore differs, M1 and V0 included. Above M1, M2 to M6 and V1 to V5 differ, and M7 to M9, V6 to
V8 and the pin shapes and labels on M4 to M9 do not. The macros are the same in both pairs.

The 2.1 rules ran with 2.1's variables pointed at 2.0's database, GDS, DEF, sign-off and region report and
the hand-off written to a scratch folder, at THREADS = 4, in the work trees of commits 982f2fd and 581288e.
``make handoff-eco3`` took 93 and 111 s and wrote Liberty, SDC, abstract, netlist, trunk plan and region
report equal byte for byte to ``build/handoff_1125``'s. ``make handoff-eco3-check`` took 81 and 92 s and
passed, with a report equal to 2.0's but for this line:

.. code-block:: text

   455 of 455 pins equal in direction, layer and shape to those of build/handoff_1125/dugong_tae.lef, the same size

``flow/handoff_views.py check`` on a copy of these views failed with one pin of the abstract moved by
0.1 um and another made an output (``pins: pin det_best[0] has shapes ...`` and ``pins: pin det_best[1] is
OUTPUT, in the reference INPUT``). ``make handoff-masks-check`` failed with the grade's routed GDS before
its closing ECO given as 2.0 (``masks: FAILED, the standard cells or macros differ``), with a committed list
of another pair, and with none. The same script on 2.0's views and check tables, with 1.2's abstract as
the reference, gave 455 of 455 pins equal.

2.1's own hand-off
~~~~~~~~~~~~~~~~~~

``make handoff-eco3`` and ``make handoff-eco3-check`` ran on 2.1's layout and on the parasitics of its
recorded sign-off (commit 5fdc2ff), at THREADS = 4, in 3.7 minutes together, and passed. The abstract's
455 pins equal 2.0's, and the mask list rebuilt from the hand-off's GDS equals ``runs/eco3_masks.csv``.
Every interface lies within 1.6 ps of sign-off in both modes. Excerpt of
``build/handoff_check_2_1/handoff_check.txt``:

.. code-block:: text

   455 of 455 pins equal in direction, layer and shape to those of build/handoff_1125/dugong_tae.lef, the same size
   minimum period of clk_ch in func: SS 880.2, TT 671.5, FF 591.3 ps
     interface                    check  SS                       TT                       FF
                                            view sign-off apart ports    view sign-off apart ports    view sign-off apart ports
     detector inputs              setup     56.1    56.3  -0.2  39   140.1   140.2  -0.1  39   186.6   186.7  -0.1  39
     detector outputs             setup     32.5    32.4  +0.1  32    97.5    97.6  -0.0  32   133.7   133.7  -0.0  32
     equalizer and strobe inputs  setup      2.5     2.5  +0.0  50   110.7   111.6  -0.9  50   167.9   169.5  -1.6  50
     equalizer and strobe inputs  hold     250.2   249.8  +0.4  48   196.5   195.2  +1.2  48   163.3   162.0  +1.3  48
   masks: 5 of 48 layers differ, 19/0 M1 17, 20/0 M2 99, 21/0 V1 17, 25/0 V2 43, 30/0 M3 66
   masks: standard cells and macros identical in master, place and orientation
   masks: runs/eco3_masks.csv matches the list of build/handoff_2_1/dugong_tae.gds

As in 2.0, 33 port slacks whose path is not the worst at their end read up to 36.4 ps lower in the view
(hwrite hold at SS), which is pessimistic for the chip level.

2.2's hand-off
~~~~~~~~~~~~~~

Release 2.2 (ECO 4) changes cells, so its mask list is built without the rule that every cell stays
(``HANDOFF_MASKS_SAME`` empty) and is compared with ``runs/eco4_masks.csv``. ``make handoff-eco4`` and
``make handoff-eco4-check`` ran on 2.2's layout and on the parasitics of its recorded sign-off (layout of
commit 85caf89 with the stage's supply rules, record 42f750a), at THREADS = 4, beside the release run, and
passed. The abstract's 455 pins equal 2.0's, and every interface lies within 2.2 ps of sign-off in both
modes. Excerpt of ``build/handoff_check_2_2/handoff_check.txt``:

.. code-block:: text

   455 of 455 pins equal in direction, layer and shape to those of build/handoff_1125/dugong_tae.lef, the same size
   minimum period of clk_ch in func: SS 877.7, TT 698.5, FF 608.1 ps
     interface                    check  SS                       TT                       FF
                                            view sign-off apart ports    view sign-off apart ports    view sign-off apart ports
     detector outputs             setup     17.8    17.7  +0.1  32    91.2    91.2  -0.0  32   132.9   132.9  +0.0  32
     equalizer and strobe inputs  setup      4.2     3.6  +0.6  50   117.5   119.2  -1.7  50   177.5   179.2  -1.7  50
     equalizer and strobe inputs  hold     256.7   255.8  +1.0  48   195.4   194.5  +0.9  48   158.2   156.0  +2.2  48
   masks: 31 of 48 layers differ
   masks: runs/eco4_masks.csv matches the list of build/handoff_2_2/dugong_tae.gds

As before, 33 port slacks in func and 35 in shift whose path is not the worst at their end read up to
36.6 ps lower in the view (hwrite hold at SS), which is pessimistic for the chip level.

2.3's hand-off
~~~~~~~~~~~~~~

Release 2.3 (ECO 5) adds cells in all layers, so its mask list is built without the rule that every cell
stays and is compared with ``runs/eco5_masks.csv``. ``make handoff-eco5`` and ``make handoff-eco5-check``
ran on 2.3's layout and on the parasitics of its recorded sign-off (layout of commit fd123f2, record
63dab03), at THREADS = 4, after 2.0's views were built for the pin reference, and passed. The abstract's 455
pins equal 2.0's, and every interface lies within 2.6 ps of sign-off in both modes. Excerpt of
``build/handoff_check_2_3/handoff_check.txt`` and the make log:

.. code-block:: text

   455 of 455 pins equal in direction, layer and shape to those of build/handoff_1125/dugong_tae.lef, the same size
   minimum period of clk_ch in func: SS 885.0, TT 698.5, FF 608.1 ps
     interface                    check  SS                       TT                       FF
                                            view sign-off apart ports    view sign-off apart ports    view sign-off apart ports
     detector outputs             setup     17.8    17.7  +0.1  32    91.2    91.2  -0.0  32   132.9   132.9  +0.0  32
     equalizer and strobe inputs  setup      3.3     3.5  -0.2  50   116.9   119.3  -2.4  50   176.7   179.3  -2.6  50
     equalizer outputs            setup    276.4   276.3  +0.1 200   350.1   347.9  +2.2 200   391.9   389.6  +2.3 200
   masks: 30 of 48 layers differ
   masks: runs/eco5_masks.csv matches the list of build/handoff_2_3/dugong_tae.gds
   every view reads back as built

As before, 33 port slacks in func and 35 in shift whose path is not the worst at their end read up to
36.6 ps lower in the view (hwrite hold at SS), which is pessimistic for the chip level.
