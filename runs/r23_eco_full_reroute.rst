ECO with a route of the whole top
=================================

The ECO stage of record r21 stopped three times with DRT-1231 on flops whose nets it had not
touched. It now takes the wires off every signal and clock net and routes the whole layout from
new guides (commit 55c6d95). This run repeats the top's ECO of record r21 on a copy of the routed
top of record r19 with that change, in a scratch build folder, with the routed slice views of
record r16 (``HOLD_TOP=route SLICE_VIEW_STAGE=final``), 6 threads.

The repairs on the extracted routes were the same as in record r21::

    before    worst slack max -135.1   tns max -14616.0  worst slack min -57.9    tns min -2157.7
    after     worst slack max 0.0      tns max 0.0       worst slack min -5.9     tns min -6.0
    [INFO RSZ-0038] Inserted 312 buffers in 313 nets.
    [INFO RSZ-0032] Inserted 1038 hold buffers.
    eco: 1625 cells new or changed, 71491 routed nets to route again

The detailed route found an access point for every pin and ended clean::

    [INFO DRT-0199]   Number of violations = 22747.     iteration 0
    [INFO DRT-0199]   Number of violations = 4693.
    [INFO DRT-0199]   Number of violations = 4056.
    [INFO DRT-0199]   Number of violations = 139.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:36:13, elapsed time = 01:24:24, memory = 17704.65 (MB), peak = 21097.38 (MB)

The finish step (fill, extraction, timing at SS and FF) on that database then read::

    worst slack max -113.2     tns max -13466.9
    worst slack min -38.3      tns min -5287.4
    u_config/wire41480/A                  320.00  982.14 -662.14 (VIOLATED)

so the new routes undid most of what the repairs had gained. The repairs were sized on the old
routes, and the new guides took the long configuration wires across the slices by other ways; on
this floorplan those wires cannot be buffered (record r20). An ECO whose repairs hold needs the
guides of the unchanged nets kept, with new guides for the changed nets only, which was not tried.

.. list-table::
   :header-rows: 1

   * - figure
     - routed top (r19)
     - ECO, nets of changed cells routed again (r21)
     - ECO, whole layout routed again (this run)
   * - detailed route
     - 1 violation, 1 h 23 min
     - stopped, DRT-1231
     - 0 violations, 1 h 24 min, 21.1 GB
   * - setup WNS / TNS, extracted (ps)
     - -135.1 / -16,760
     - not reached
     - -113.2 / -13,467
   * - hold WNS at FF, extracted (ps)
     - -57.3
     - not reached
     - -38.3
   * - worst slew (ps)
     - 749
     - not reached
     - 982

Not run on this database: GDS, the clock slew script and sign-off. The slice's ECO was not run in
this pass, since its detailed route needs 37.5 GB and the slice was being routed again. The
routed top of record r19 stays the top of record.
