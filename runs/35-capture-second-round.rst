Run 35: a second repair round for the last capture miss
=======================================================

Commit ``b6479d2``, development build, ``make final`` (the ECO stage only;
every earlier stage was unchanged and kept).

Cause
-----

On the base of commit ``88d1f3c`` the ECO stage's repair left one capture
endpoint missing hold: ``u_ahb.seed_store[4][8]`` from ``hwdata[8]``, -2.23 ps
at FF and -7.57 ps at SS, so its capture bit stood in the capture mask. It
had not missed before the repair. Net ``net362``, behind the port's input
buffer, drives bit 8 of all eight seed registers; the repair gave seven of
them a hold cell each (``u_ahb.seed_store[6][8]`` -0.89 ps, ``[5][8]``
-0.36 ps, and five between +0.31 and +1.29 ps, all under the 3 ps margin at
FF). Each cell took a load off the net, so the eighth load's path got faster
and fell under zero. The repair times each cell on the unrouted estimate and
does not time the others' loads again on routed wires.

Change
------

``flow/eco.mk`` now times every mode at both corners after the first round's
route, as before, and when anything misses runs the same repair steps a
second time on the routed layout with its own parasitics, routes and
extracts again, and times every mode at both corners once more
(``ECO slack again`` lines in the stage log). What misses after the second
round is left to the capture mask, whose check fails on it unless listed.
The forced-repair bad case (``make eco-selftest``) now judges the last
round's timing.

Result
------

The first round repeated exactly (134 cells, 186 nets, the same slacks). The
second round found the two misses (one endpoint at both corners), added one
hold cell in front of ``u_ahb.seed_store[4][8]`` (-2.23 to +12.20 ps at FF by
the repair's estimate) and routed two nets again with no router violation.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - After the first round: setup, hold (ps)
     - After the second round: setup, hold (ps)
   * - func, mbist FF
     - +200.14, +5.68
     - +200.14, +5.68
   * - func, mbist SS
     - +15.79, +16.93
     - +15.79, +16.93
   * - shift FF
     - +275.81, +5.68
     - +275.81, +5.68
   * - shift SS
     - +186.98, +16.93
     - +186.98, +16.93
   * - capture FF
     - +240.85, -2.23
     - +240.85, +4.00
   * - capture SS
     - +123.06, -7.57
     - +126.24, +7.80

The stage took 316 s (228 s before). ``make capture-mask`` then wrote an
empty mask (``handoff/capture_mask.tsv``), and ``make capture-timing``
passed 28 of 28 at SS and at FF with it; ``make handoff-check`` passed 37 of
37 and ``make spare-reach`` passed on the new layout. Figures above are the
stage's own timing; the sign-off figures of this layout are in the release
run's record.
