r51: the slice of the present RTL on global routes, and its rtl check
======================================================================

We rebuilt the slice of commit ee486fc (every mend of this round, DR52 to DR55) from synthesis to
global route in the folder of r50, beside the CI run of the same commit, to see the timing of the
new RTL and to run the rtl check on a database with tie cells.

.. list-table::
   :header-rows: 1

   * - stage
     - setup before / after repair
     - hold at FF
   * - detailed placement
     - -160.7 / +0.3 ps (worst before repair at a tag macro)
     -
   * - tree stage
     - 0.0 ps
     - +9.0 to +9.7 ps
   * - global route, 1,630 s, no overflow
     - -72.3 / -0.1 ps (TNS -0.1 ps)
     - -19.0 / +8.6 ps, 1,769 hold buffers

The sign-off rtl check, run alone on this database with a configuration kept outside the
repository, passed::

    PASS  rtl          7 of 7 items passed, 578 s
            note: not a full proof: 30 of 62141 compare points rest on 20000 random cycles

so the packed line array (DR55) removes the 84 channel-port registers that differed in r48 and
r50. The setup miss of 0.1 ps is left to the ECO pass. Not run: the detailed route, the ECO pass,
the finish and the whole sign-off run.
