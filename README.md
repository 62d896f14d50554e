# Gummite-ITE

Gummite-ITE is the lazy-update integrity tree engine of a server memory encryption controller. One
engine serves a group of four DDR5 channels. It caches tree nodes (a 64-bit major counter, 64
six-bit minor counters and a 64-bit MAC per 64-byte node), verifies nodes fetched from memory with a
GF(2^64) polynomial hash, updates counters on writes and writes dirty nodes back lazily, updating
only the parent's cached copy. The block `ite_top` contains four identical hardened slices
(`ite_slice`, one per channel) and a shared top with the crossbar, the ordering logic, the pinned
upper tree levels, the root refresh and a 288-bit mesh pass-through. It is implemented on ASAP7 at
900 MHz with 51 SRAM macros and without the withdrawn 256x128 macro.

![ite_top after placement](runs/images/ite_top_place.png)

The placed top (run r07): four slices along the south edge, the top strip with the hub, the pinned
store and the root log along the north edge.

## Targets and results

Nothing is signed off. Layout figures come from the runs named in the last column (records and
the table in `runs/`). Bench figures come from `signoff run signoff/ite_top.toml --only bench` on
the RTL of commit e24092d, which is the RTL of this commit; the workload figure moves between 16
and 22 with small RTL changes. SRAM-path figures rest on typical-only fakeram views and are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| hit latency | exactly 5 cycles | 5 | bench, test=latency |
| hashed node rate | at most 8 cycles per node per slice | 16 to 22 (missed) | bench, test=workload |
| conflict answer | at most 5 cycles | 4 | bench, test=latency |
| mesh latency | exactly 2 cycles | 2 | bench, every run |
| bench runs | all pass | 11 of 12 (test=overflow fails) | bench |
| core clock, placed slice | 1.111 ns, WNS no worse than -0.056 ns at placement | WNS -202.7 ps, TNS -22.3 ns (missed) | r06 |
| core clock, placed top | 1.111 ns, WNS no worse than -0.056 ns at placement | WNS -339.8 ps, TNS -1.2 ns (missed) | r07 |
| mesh clock, placed top | 1.0 ns | met at placement | r07 |
| slice size | about 28,000 instances | 100,801 placed (15,846 flops) | r06 |
| top size | about 17,000 instances | 56,033 placed (7,635 flops) | r07 |
| SLVT share | at most 35% per level | slice 18.5%, top 0% at placement | r06, r07 |
| slice utilization | 53% on the routed slice | 49.3% at placement | r06 |
| channels between slices | at most 12 um | 6.372 um | r03 |
| outline | about twice as wide as tall | 695.52 x 333.45 um (2.09 : 1) | r03 |
| 256x128 macro | in no netlist | absent from the run-time platform copy | every run |

## Status

Open, in order of weight:

- Placed timing of both levels is not yet within 5% of the period. The slice misses by 203 ps
  (node register through the parity tree to the response data, and the arrival address through
  the request queue's compare to the tag macro address, record r06). The top misses by 340 ps on
  one path (``ch0_req_op`` to the channel gate register, which the placer put in the top strip,
  record r07).
- The slice is about 3.5 times its planned size. The stored state alone (four leaf eviction
  buffers, three level buffers, the walk buffer, the node and write-back registers, the PVT and the
  request queue) is about 12,000 flops. PVT_DEPTH is 12, the low end of the accepted range.
- The workload reaches 16 to 22 cycles per hashed node, not 8. About half of all ordering queries
  are refused by the rule that an eviction waits for every verification that reads its parent, and
  level-1 parents compete for three ways per set in the workload.
- test=overflow fails: the rebase walk takes about 5,000 cycles, because uncached children go one
  at a time through the single walk buffer.
- Clock tree, routing, GDS, hand-off views and a whole sign-off run exist only as trials on older
  databases (r05). Every open item stands in `signoff/pending` with its reason.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the reference model (`model/`), the two Murphi models (`make model`,
2.3 and 0.7 million states, no error), the whole RTL at full size, the bench with twelve runs, the
constraints by mode, the flow through placement at both levels, and CI.

## Tools

The project needs the machine's `signoff` command, which is the sign-off: only its `SIGNOFF PASS`
counts as signed off. It also needs Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
`make model` needs Rumur (Debian package `rumur`).

## Use

    make ci        # the test command: lock, design, bench, coverage and mutant checks, slice placement, early sign-off, floorplan check
    make place     # both levels through placement
    make model     # the Murphi models (outside CI)
    make bench     # the twelve bench runs

`build/` may be a link to a folder outside the checkout. Every result is rebuilt from committed
files, and a stage reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the SRAMs and the clock gate cell |
| tb/ | the top-level testbench |
| model/ | the Python reference model and the Murphi models |
| constraints/ | SDC of both levels, by mode |
| flow/, scripts/ | the Tcl stages and the OpenDB scripts |
| signoff/ | sign-off configurations, the locked limits, the pending list |
| doc/ | specification, interface, constraints, testbench, review table, rebanking note |
| runs/ | the table of runs, their records and pictures |
| tests/ | unit test of the hash and the generated vectors |
