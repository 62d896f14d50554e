Top, channel port registers in small regions
============================================

Placement of ``ite_top`` on the top RTL of commit 58aad13, with the slices from the views of the
placed slice (placement stage, ideal clock). 4 threads. Changes against record r07:

* Each channel's gate, INIT and CFG-beat registers go into a region of two rows and 64 um under
  that channel's pins (scripts/place_pins.py). The earlier region covered the whole port strip and
  pushed the port buffers out, which is why its detailed placement stalled.
* Each channel gate registers its own copy of the core reset, and takes a registered "links open"
  flag from the hub.
* A crossbar response queue applies its pop one edge late, so the round-robin drives one register
  per queue. A crossbar answer now takes 3 cycles instead of 2.
* Channel 0's ready hold comes from a register in the configuration, so ready rises one cycle
  later after the hash key arrives. Slice 0 now sees CFG beats and drops them.

::

    clock          WNS (ps)   TNS (ps)    failing
    clk               -31.5     -117.4          5
    mesh_clk            0.0        0.0          0

    clk        u_pinned_store               u_root_log                          1      -31.5
    clk        ch3_req_valid                u_slice3                            1      -22.2
    clk        ch1_req_valid                u_slice1                            1      -21.6

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r10
   * - clk WNS
     - -339.8 ps
     - -31.5 ps
   * - clk TNS
     - -1,165 ps
     - -117.4 ps
   * - failing endpoints
     - 62
     - 5
   * - placed instances
     - 56,033
     - 55,530 (7,666 flops)

The placed WNS is within 5% of the period (-56 ps). The channel valid paths are set by the
slice's own setup on ``ch_req_valid`` (638.8 ps in its view), which leaves the top one gate. Two
earlier tries of this change failed in detailed placement with DPL-0036 (12 and 21 cells crowded
between and over the two 64x256 macros). The bench on this RTL passed 11 of 12 runs with hit 5,
conflict 4 and mesh 2 cycles; node_hash_cycles moved from 15.96 to 18.87. The figures are on the
placement-stage slice views and the 58 um strip, so they are estimates.
