r36: the slice's hold budget at its north inputs
================================================

Why
---

The slice's sign-off of record r30 missed hold at FF by -13.2 ps over 303 endpoints, all on
inputs from the top into ``u_top_port``, and at TT by -6.4 ps from ``scan_in`` to an SI pin. The
SDC gave every north input a minimum input delay of 0 at the slice's mean register clock, as if
each came from a port with no delay. Every one of them comes from a register in the top or in
another slice, behind its own clock-to-output, its hold buffers and the strip wire.

Measurement
-----------

Flat timing of both routed levels (the top of r32 around the slice of r30, their final netlists and
SPEF, ``constraints/ite_top.sdc``), one session at FF in each mode, with the earliest data arrival
at the first cell inside each slice of every north input, less that slice's mean register clock
(``::clock_arrival::latencies``, the measure that the port budgets use). The slices' mean clocks
at FF were 453.6, 439.4, 445.0 and 484.0 ps. The earliest arrival of each port group over the four
slices:

.. list-table::
   :header-rows: 1

   * - ports
     - func (ps)
     - shift (ps)
   * - ``xi_req_node``, ``xi_req_src``, ``xi_req_tag``, ``xi_req_type``
     - 21.3, 21.4, 24.0, 26.9
     - 21.9, 22.1, 24.7, 27.6
   * - ``ord_query_node``, ``ord_query_valid``
     - 30.6, 36.2
     - 31.3, 36.8
   * - ``scan_in``
     - 40.6
     - 41.1
   * - ``cfg_hkey``, ``cfg_tree_base``, ``cfg_inject_node``
     - 41.0, 49.0, 24.4
     - 41.7, 49.7, 25.1
   * - ``cfg_inject_hash``
     - 11.4
     - 12.1
   * - ``ord_grant_*``, ``pad_*``, ``xi_req_valid``, ``xi_rsp_*``, ``rst_n``
     - 57.9 or more
     - 58.5 or more

The per-port lines are in the probe's logs, not kept. ``scripts/flat_timing.tcl`` now prints the
same measure at FF on every flat timing run, and ``scripts/flat_timing.py`` tabulates it in its
report, so the figures are made again with each ``make flat-timing``.

Change
------

The slice's north inputs take a minimum input delay by group (``constraints/ite_slice.sdc``, TOP
PORT and SCAN PORTS). A first setting of 20 ps on every group was placed, treed and routed globally
(commit 07cd666's constraint, on the slice's RTL of d786023, build folder of its own). Hold was met
after the tree stage (+9.7 ps at FF on placement estimates) but not on the global routes, where the
repair stopped short (RSZ-0064) with 123 misses, all on north inputs into ``u_top_port``:

.. code-block:: text

   HOLD   44   -10.0 xi_rsp_ctr[*] -> u_top_port/xi_answer_ctr[*]/D
   HOLD   17    -9.1 xi_req_node[*] -> u_top_port/xin_node[*]/D
   HOLD   45    -5.1 ord_query_node[*] -> u_top_port/query_node_q[*]/D
   HOLD    1    -7.5 scan_in[*] -> u_top_port/xo_rsp_ctr[*]/SI

The port window leaves these inputs no setup for hold buffers, so the budget is split by group:

.. list-table::
   :header-rows: 1

   * - ports
     - earliest arrival (FF)
     - minimum input delay
   * - ``xi_req_*``, ``ord_query_*``, ``scan_in``
     - 21.3, 30.6, 40.6 ps
     - 30 ps
   * - ``xi_rsp_*``, ``ord_grant_*``, ``pad_req_credit``, ``pad_rsp_*``, ``rst_n``
     - 57.9 ps or more
     - 50 ps
   * - ``cfg_*``, ``slice_id``
     - 11.4 to 49.0 ps
     - 20 ps

Where the top delivers less than the budget (``xi_req_node`` up to 8.7 ps short, ``cfg_inject_hash``
8.6 ps), the slice's timing view carries the requirement and the top's hold repair pads those pins,
where the top's longer port windows have room. The minimum output delays stay at 0 and were not
derived here. Flat timing of r32 read hold across the levels at -0.0 ps in func and -0.3 ps in
shift mode; the direction of those paths was not read for this record.

Not run
-------

No layout has been built with this constraint yet. Whether hold across the levels has no miss in
either mode is to be shown by flat timing of the next pair of routed levels.
