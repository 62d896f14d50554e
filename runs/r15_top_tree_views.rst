Top on the slice's tree-stage views, scan enable and the wires across the slices
================================================================================

``ite_top`` on the RTL of commit fd82004 (unchanged since), with the slices from the views of
record r16's slice after its clock tree (``SLICE_VIEW_STAGE=cts``: tree propagated, 323 ps of
insertion at SS, placement estimates, one corner a session), so that the top could be built while
the slice routed. Their abstract closes M1 to M6 like the routed one (``check_lef_cover.py``:
98.7% of the block, the empty east margin open on every layer). 4 threads, ``HOLD_SLICE=1``.

Placement
---------

::

    clock          WNS (ps)   TNS (ps)    failing
    clk              -107.4    -7457.3        167
    mesh_clk            0.0        0.0          0

    instances (no tap, fill, decap)             59168
    flops                                        7666
    SLVT instances                                  3    0.0%

The misses are slice outputs into the crossbar (166 endpoints). The tree-stage views carry the
slice's insertion in every output arc, while the top's clock is still ideal, so these figures are
not comparable with record r14's on the placement views, where the same RTL met timing.

Clock tree, first try
---------------------

With flow commit 23ff7c8 the tree stage ended at -287.4 ps setup (TNS -167,414 ps) after repair.
Two causes stood out in the report:

* The free scan enable of the flow variant reached each slice's ``scan_en`` with 23 ps to spare
  before the slice view's 686 ps setup arc, and the 288 mesh stage registers in the same way
  (-277.8 ps at ``u_slice0``, -287.4 ps at ``u_mesh/stage1_data``). No sign-off mode times these
  paths, since func and shift hold the enable constant. The flow variant now times them at nine
  functional cycles, as the 10 ns shift clock allows.
* The registers in the port strip below the slices were clocked up to 230 ps after the mean of the
  top's registers (``u_gate3/init_beat`` at 871.7 ps against 641.9 ps), through one wire across a
  slice that no tree buffer can split::

      clkbuf_leaf_378_clk_regs    (599.0, 3.8)
      wire32227                   (572.7, 6.2)
      wire32228                   (552.1, 275.1)
      max_length32229             (517.0, 313.7)
      clkbuf_5_27_0_clk_regs      (424.5, 310.8)

  The tree stage now lifts the driver of each such wire up the tree, a level at a time, until the
  registers below it are within 15 ps of the mean. On the saved tree database this took the worst
  path (``u_gate3/init_beat`` to ``u_config/init_seen``) from -262.3 ps to -217.3 ps before any new
  repair.

Clock tree, second try
----------------------

.. list-table::
   :header-rows: 1

   * - point
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - first try, after repair
     - -287.4 / -167,414
     - +4.9 / 0
   * - second try, before repair
     - -171.1 / -20,448
     - -103.9 / -31,706
   * - second try, after repair
     - +3.1 / 0
     - -4.6 / -4.6

The four wire drivers went up five to nine levels and their 45 registers now arrive within 10 ps
of the mean (619.7 ps). The registers' clock still spreads from 518.9 ps to 811.6 ps, and repair
added 5,410 hold buffers.

Global route
------------

The first global route on the second tree (flow commit cb575a5) had no overflow but read -313.9 ps
(TNS -15,081 ps) before repair, and its repair_design had not ended after 15 minutes, as in record
r11. The worst paths were configuration wires from the port strip to the hub with one wire of
778.7 ps. Its guides went up a slice on M3::

    u_config/wire37588 at (93.6, 5.4) net u_config/net37595
       load u_config/wire37587 (95.1, 275.1)
       guides by layer (um): {'M1': 2, 'M2': 104, 'M3': 314, 'M4': 54}

The router's resource table gave M2 to M6 as if the slices were not there (M3 1,880,301 against
1,578,367 on M7, the ratio of their pitches and adjustments alone), so the slices' obstructions
in their abstract did not reach it. The detailed route of record r11 likely had to undo such
guides, which was not checked.
Three runs followed, each read at global route:

.. list-table::
   :header-rows: 1

   * - change
     - setup before repair (ps)
     - the configuration wire
   * - none
     - -313.9
     - M3 through slice 0
   * - channels closed below M6
     - -356.9
     - M3 in the 2.2 um empty east margin of slice 0
   * - blocks' layers closed in the design, 0.5 um in, and channels, die edges and east margins
       closed below M6
     - -237.0
     - M7 in the channel between slices 0 and 1

The last is in flow commit e82f12a (global_route.tcl). Global route then had no overflow
(1,409,284 um; M7 carries 8.0%), and on its routes repair_design took 25 minutes on one thread
(643 buffers in 375 nets for 407 slew misses), setup repair went from -155.5 ps to +0.012 ps
(28 buffers, 81 cells resized), and hold repair took hold from -59.1 ps at 1,695 endpoints to
-9.0 ps (TNS -9.2 ps, 44 buffers, RSZ-0064 at ``u_gate0/port_reset_n``) in about 80 minutes. These
repairs run on one thread, with the router's incremental updates after each change. The second
repair_design added 40 buffers for 43 slew misses, and after legalization and the incremental
route the stage wrote 6_1_global.odb at 13:49 (2 h 4 min in all)::

    worst slack max -37.2      tns max -321.6
    worst slack min -47.6      tns min -883.0

    wire31896/A                           320.00  567.51 -247.51 (VIOLATED)
    wire37525/A                           320.00  506.15 -186.15 (VIOLATED)
    wire31901/A                           320.00  470.84 -150.84 (VIOLATED)

The worst slews are on the clock wires across the slices, whose drivers the tree stage lifted;
repair_design leaves clock nets alone, so the tree stage has to buffer those wires at their ends
itself. The detailed route of this database was not started, since it could not end before
landing.

Detailed route trial
--------------------

To see how the detailed router takes the new guides, the routes saved before repair
(6_0_global.odb) were routed by hand in a folder of their own, 8 threads, beside the sign-off and
CI runs (record r11 had 21,105 violations after iteration 0 on the old guides)::

    Completing 90% with 13559 violations.

At 13:39 the kernel's out-of-memory handler ended the trial (it had the highest out-of-memory
score on purpose), in iteration 0 beside the sign-off run and CI. It is not a result of the flow.
