Slice, placement of the merged RTL
==================================

Placement of ``ite_slice`` on commit 430a6ff, which holds the rebase walk with four requests in
flight, the replay hold, the registered leaf compare one cycle ahead, the tag read select, the
update-stage forwarding compare and the chain-end scan buffers. 4 threads, in a build folder of
its own (``make BUILD=...``), so that the routed slice of record r08 stayed as built.

::

    clock          WNS (ps)   TNS (ps)    failing
    clk               -59.9    -1337.1         84

    clk        u_hash_sched                 u_hash_sched                        6      -59.9
    clk        u_tag_pipe                   u_top_port                         10      -42.9
    clk        u_node_array                 u_rebase                           56      -40.9
    clk        u_top_port                   scan_out                            4      -40.2

    instances (no tap, fill, decap)            100300
    flops                                       15960
    SLVT instances                              19127   19.1%
    utilization_pct                                49.2

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (e24092d)
     - r12 (430a6ff)
   * - WNS
     - -202.7 ps
     - -59.9 ps
   * - TNS
     - -22,307 ps
     - -1,337 ps
   * - failing endpoints
     - 427
     - 84

The worst path starts at the hash scheduler's buffer index and fans out through 500 ps of buffers
to the 56-way read mux of the eviction buffers, then into ``op_data``. It is 3.9 ps short of the
-56 ps goal. On commit 933efb4 (before the rebase and replay changes were merged) the same flow
read -53.0 ps with the chain-end flops as the worst paths; the chain-end buffers now take those.
