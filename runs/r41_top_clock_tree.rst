r41: a clock tree designed for the top
======================================

Why
---

The top's tree was the builder's defaults with edits (DR28). With the slice pins and the 70
registers below the strip on one clock net, the builder's sink region spanned the slice row, and
its second level split the tree over the slices. On the r33 placement, after the tree stage's
repair, the project's clock tree check read 191.0 ps of skew at SS (175 pins outside 5% of the
period of the mean) and 170.1 ps at FF (58 outside); the pinned store's macros were clocked about
160 ps after their registers, and the stage inserted 7,188 hold buffers (record r37).

Change
------

``flow/cts.tcl`` (commits e5ad886 and cafd7d6), described in :doc:`constraints` under the top's
clock tree:

- The builder builds the strip's 7,007 registers alone (324 clusters, five levels, nine buffers
  on every path).
- 18 BUFx16f below the root bring the top's mean to the slices' registers.
- The four slice clock pins take an H of their own along the foot of the strip, from a trunk at
  x = 355.5 um with pair buffers at 176.2 and 534.8 um, each slice balanced against the rising
  ``max_clock_tree_path`` of its view (348.9 ps), 10 ps early at SS, since the slices come later
  against the top at FF than at SS.
- The registers below the strip hang on branches from the H nodes above each channel, with equal
  stage counts per part.
- Every route has a repeater at least every 60 um: estimated wires have the same delay at both
  corners while cells are about 1.7 times slower at SS, and long unrepeated routes balanced at SS
  came 50 to 112 ps late at FF in a probe.

``make cts-clock-tree-top`` runs the clock tree and clock slew checks on the tree stage's database,
with its placement estimates written as a SPEF.

Run
---

The whole tree stage on the top placed in r33 (the slice's routed views of r30), 4 threads, twice:

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk`` at SS: skew, pins outside
     - ``clk`` at FF: skew, pins outside
     - slices against the top's mean, SS / FF
     - hold buffers
     - stage's setup / hold after repair
   * - r33 (builder's tree)
     - 191.0 ps, 175
     - 170.1 ps, 58
     - -50.7 to -7.2 / -44.6 to -19.7 ps
     - 7,188
     - -68.2 / -19.0 ps
   * - e5ad886
     - 116.4 ps, 15
     - 84.5 ps, 0
     - -21.6 to -17.1 / +3.8 to +7.8 ps
     -
     -
   * - cafd7d6
     - 93.7 ps, 0
     - 82.5 ps, 0
     - -21.7 to -17.2 / +3.8 to +7.7 ps
     - 3,136
     - -22.6 / -6.7 ps

``mesh_clk`` passes in every run (30.0 ps at SS, 26.6 ps at FF), and the highest clock pin slew is
195.9 ps at FF. The 15 early registers of e5ad886 (``u_config/packet_data``, 55.5 to 64.9 ps early)
were fixed in cafd7d6; that failure also shows the new target failing on a bad input. The stage
took 26 minutes, against 2 h 37 min in r33.

Global route
------------

The global route stage of the same flow (``make HOLD_SLICE=eco BACKEND_THREADS=4
build/ite_top/6_1_global.odb``) on this tree, on r33's placement at density 0.70, ended with no
overflow after 32 extra iterations, in 23 min 7 s on 1.99 m of wire, where r33's tree had left 15
overflows (record r37). Before its repairs it read setup -146.4 ps and hold -48.2 ps on the global
routes. Its repairs then left setup at -73.3 ps (TNS -325.1 ps, 30 endpoints, the worst into
``u_slice0/scan_in[1]`` and the slices' ``xi_rsp_ctr`` inputs, RSZ-0062) and hold at -3.7 ps
(14 hold buffers, RSZ-0064); the stage took 53 minutes. The slices' pins are clocked about 20 ps
before the top's mean at SS by design, which takes that much from every path into a slice; the
paths were not read further.

Not checked
-----------

- No detailed route: the clock figures rest on placement estimates at the tree stage.
- ``make cts-clock-tree-top`` exits 1 because the slice view gives the four slice clock pins no
  slew limit, which the slew check counts as misses at SS and FF (8).
- The tree-stage check judges the slices through the routed slice's own clock report, which a
  clean run does not have when the top's tree is built.
- The rebase walk's registers sit 51.4 ps (SS) and 49.5 ps (FF) after the mean, close to the
  55.5 ps window edge. The insertion delay is about 733 ps at SS, about 350 ps of it the common
  delay, so the on-chip variation derates stay large.
- TT and shift mode were not checked. The slice's tree stage is gated off these steps and was not
  run again to confirm it is unchanged.
