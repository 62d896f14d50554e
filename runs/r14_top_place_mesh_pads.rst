Top, mesh registers held at their pins and the pad queue's enables
===================================================================

Placement of ``ite_top`` on commit 86e375c, with the slices from the placement-stage views, in a
build folder of its own, 4 threads. Record r11 showed what the taller strip cost once the edge
strips were dropped (clk -111.2 ps over 217 pad-queue endpoints, mesh_clk -83.5 ps). Changes:

* The pad queue's second entry loads on every request that reaches a non-empty queue, so its 396
  load enables no longer wait for the arbiter's grant. A full queue never gets a request, since its
  slice has no credit left, and an extra copy is never read.
* Each mesh register and the buffers to its pin (1,443 cells) are placed beside that pin and held
  FIRM during global placement, then released for detailed placement. No edge region is used, so
  the channel regions stay alone and global placement converges.
* The mesh scan ports (chains 36 and 37) stand at the north-west and north-east corners, beside
  the ends of the mesh chains; from the centre, ``scan_out[36]`` missed by 262 ps.
* Wires over 100 um are split by buffers before detailed placement (about 2,000 buffers).

::

    clock          WNS (ps)   TNS (ps)    failing
    clk                 0.0        0.0          0
    mesh_clk            0.0        0.0          0

    instances (no tap, fill, decap)             56163
    flops                                        7666
    SLVT instances                                  1    0.0%

The worst clk path has +8.1 ps (core reset to the configuration's injection register) and the
worst mesh_clk path +82.7 ps. Global placement finished at an overflow of 0.0997 at iteration 375
without a revert, and detailed placement moved 478 cells off blocks with a largest displacement of
18.6 um. 85 max-slew violators remain, as before. These figures are on the placement-stage slice
views and are estimates; the routed top of record r11 predates these changes.
