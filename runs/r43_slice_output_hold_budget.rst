r43: the slice's hold budget at its north outputs
=================================================

Why
---

The slice's north outputs took a minimum output delay of 0 at the slice's mean register clock,
which was never derived. Each of them is captured by a register in the top or in another slice,
behind the top's wire and that register's clock and hold time, so the hold requirement at the
slice pin follows from the flat timing of both levels at FF, as the minimum input delays did in
record r36.

Measurement
-----------

``scripts/flat_timing.tcl`` now finds, at FF, the worst hold path through every north output pin of
each slice instance and prints the pin's requirement, the path's arrival at the pin's driver after
the slice's mean clock less the path's slack, as the largest of each port group
(``FLAT_OUTPUT``). ``scripts/flat_timing.py`` tabulates the worst slice for each group and fails on
a ``FLAT_PORT`` or ``FLAT_OUTPUT`` line that it cannot read, and on an FF session without
requirements.

``make flat-timing`` ran on the top of r32 around the slice of r30 (their final databases and
SPEF, ``constraints/ite_top.sdc``, build folder of its own, 4 threads, 22:10 to 23:08 UTC, the
machine shared with layout runs). The FF sessions took 963 and 1,354 s against 352 and 269 s in
r32's run, most of the difference the 1,020 path searches through the output pins. Slack and failing endpoints equal those of
r32, and the input arrivals those of r36:

.. code-block:: text

   corner mode    setup WNS    setup TNS   hold WNS     hold TNS  unannotated  seconds
   SS     func        -39.8       -540.2        9.0          0.0            0      335
   SS     shift       901.8          0.0        3.0          0.0            0      340
   FF     func        175.3          0.0       -0.0         -0.0            0      963
   FF     shift       950.2          0.0       -0.3         -0.9            0     1354

The requirements, largest over the four slices (ps after the slice's mean clock):

.. list-table::
   :header-rows: 1

   * - outputs
     - func
     - shift
     - slice
     - minimum output delay before / after
   * - ``pad_req_ctr``, ``pad_req_addr``, ``pad_req_tag``, ``pad_req_valid``
     - 4.3, 1.4, -10.5, -23.6
     - 5.0, 2.1, -9.8, -23.0
     - 1, 1, 2, 2
     - 0 / -15
   * - ``ord_evict_node``, ``ord_evict_valid``
     - 2.6, -1.3
     - 3.3, -0.6
     - 2, 0
     - 0 / -15
   * - ``xo_rsp_tag``, ``xo_rsp_ctr``, ``xo_rsp_status``, ``xo_rsp_dst``, ``xo_rsp_valid``
     - -3.8, -4.1, -11.8, -12.3, -43.3
     - -3.1, -3.5, -11.2, -11.6, -42.6
     - 2, 1, 1, 2, 2
     - 0 / -10
   * - ``ord_hit``
     - -13.1
     - -12.4
     - 2
     - 0 / 0
   * - ``xo_req_*``, ``alarm_*``, ``ready_state``
     - -28.3 or less
     - -27.7 or less
     - 1, 2
     - 0 / 0
   * - ``scan_out``
     - -85.6
     - -85.1
     - 2
     - 0 / 0

Every pin had a constrained hold path (no untimed pin). The wire from a pin's driver to the first
cell outside the slice reads up to 31.8 ps on the worst paths, and up to 68.6 ps on ``scan_out``,
most of it the top's.

Change
------

The minimum output delay of each group is the negative of its largest requirement plus 10 ps,
rounded to 5 ps (``constraints/ite_slice.sdc``, TOP PORT), and the slice's 8 ps hold uncertainty
comes on top. For ``ord_hit``, ``xo_req_*``, ``alarm_*``, ``ready_state`` and ``scan_out`` the top
gives more than the slice needs: it accepts the outputs before the slice's mean clock, by 2.4 ps or
more after the margin. Their minimum stays at 0 rather than going positive. The signoff
configuration bounds the minimum output delay at 0, so it was not changed. The derivation is in
the constraints document, Hold at the north edge.

The routed slice of r30, timed alone at FF in func with the new SDC and its own SPEF (a probe
session, not kept), meets every output bound, worst ``pad_req_ctr`` at 33.8 ps, then
``pad_req_addr`` 36.2 ps and ``xo_rsp_ctr`` 42.1 ps. Its worst hold slack overall read 6.7 ps.
On those paths the port follows its driver by 0.6 to 2.4 ps.

``make flat-timing-bad`` still fails on its small design (SS func and shift setup at -405.3 ps),
and a stand-in timer whose log holds a ``FLAT_OUTPUT`` line without its wire field fails on that
line (32 s in all).

Not checked
-----------

* The arrival is read at the pin's driver, since the flat netlist has no timing node at a slice pin.
  The slice's own view puts the pin at most 2.4 ps after it on the worst paths; the flat share of
  the wire inside the slice was not separated.
* Only the worst hold path through each pin is read. Its rise and fall requirements can differ by
  several ps (10 ps on one ``ord_hit`` pin of slice 0, where the worst path took the larger).
* The figures are of the top of r32, whose clock tree has since been redesigned (r41). Slices 1
  and 2, whose mean clocks were the earliest at FF (439.4 and 445.0 ps against 453.6 and 484.0 ps),
  set the tightest requirements, and a requirement moves with that offset.
* The slice has not been placed or routed with these bounds, and no sign-off run read them. Flat
  timing does not read the slice's SDC, so the check itself does not change with them.
* The small bad design's FF sessions stop at the mean-clock lookup, since its SDC does not load the
  clock arrival helper (so before this change as well), so the port sections never run on it.
