Partition ECO and sign-off
==========================

This record covers the ECO stage of ``hdpc_slice`` on the routed database of slice_route_2 and the whole sign-off
runs that followed. You rebuild it with ``make hdpc_slice-handoff``, which runs ``flow/hdpc_slice/eco.tcl`` on
``6_final.odb`` and writes ``7_eco.odb``, its GDS, SPEF and hand-off views. Figures that touch the SRAMs rest on
their typical-only views and are estimates.

Extraction without via resistance
---------------------------------

slice_signoff_2 found 146 pins over the 320 ps slew limit, worst 415 ps, while the flow's own extraction of the
same database read at most 320.5 ps. The technology LEF gives the cut layers no resistance, so the flow's
``extract_parasitics`` counted every via as a short. The kit's ``setRC.tcl`` has the via values (17.2 ohm on V1
to V3), and extraction now sets them on the cut layers first (``flow/hdpc_slice/via_resistance.tcl``). The flow's
figures on ``6_final`` then match sign-off's:

.. code-block:: text

   before the ECO, extracted parasitics
   worst slack max 22.0
   worst slack min -12.6
   _4383_/A                              320.00  414.83  -94.83 (VIOLATED)

The ECO
-------

The first ECO run found only 13 nets to repair with ``repair_design``. The resizer does not take parasitics from
``read_spef`` and falls back to wire-load estimates (``EST-0027``), which ASAP7 leaves at zero, so it sees almost
none of the slew misses. The ECO therefore reads the violators from the timer on the extracted wires and sizes up
each driver, three rounds at most, then splits each net that still misses into two halves, each behind a
``BUFx6f`` at its centre. On the extracted wires that took 18 drivers and 3 nets, after which
``report_check_types`` listed no slew violation. ``repair_design`` (10% margin), setup repair and hold repair
with a 10 ps margin follow, the last with 513 hold buffers. New and resized cells are legalised with every other
cell locked, and the 1,049 nets whose pins changed are routed again.

Detailed routing stopped in its third iteration on a pin that the ECO had not touched, as before:

.. code-block:: text

   [ERROR DRT-1231] Pin u_lanes/g_pivot\[0\].pivot_row\[628\]$_DFF_P_/SI does not have access point

Dropping that net's wires and calling ``detailed_route`` again in the same session ran to its 24th iteration and
stayed at 311 violations, each iteration taking no time. The earlier full reroute after the same stop had stalled
at 286 in the same way, so the router's state after the error is not usable. The ECO now writes such a pin to
``7_eco_reroute.txt`` and ends, and the make rule starts it again, up to four times; the next attempt drops that
net's wires with the rest. With the pin listed, detailed routing fell from 1,918 violations to 0 in five
iterations:

.. code-block:: text

   net net3992 of u_lanes/g_pivot\[0\].pivot_row\[628\]$_DFF_P_/SI routed again
   [INFO DRT-0199]   Number of violations = 1918.
   [INFO DRT-0199]   Number of violations = 367.
   [INFO DRT-0199]   Number of violations = 309.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

An attempt takes about 25 minutes on 8 threads, most of it in detailed routing.

Sign-off (slice_signoff_3 to slice_signoff_5)
---------------------------------------------

slice_signoff_3 passed every group that had failed before. It ended in SIGNOFF FAIL only because the pending rows
for slack and electrical named misses that no longer exist. With those rows removed, slice_signoff_4 gave
SIGNOFF PASS. The top's RTL then changed (the partition's bench runs the whole engine), and slice_signoff_5 on
the same partition layout gave SIGNOFF PASS again; it is the run recorded in runs/signoff.csv.

.. list-table:: Before and after the ECO
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice_signoff_2 (6_final)
     - slice_signoff_3 (7_eco)
   * - setup slack at SS
     - +22.0 ps
     - +22.5 ps
   * - hold slack, worst corner
     - -12.6 ps at FF (66 endpoints)
     - +9.8 ps at FF
   * - pins over the 320 ps slew limit
     - 146 at SS, worst 415 ps
     - 0
   * - router and DRC violations
     - 0 and 0
     - 0 and 0
   * - placed cells, utilisation
     - 34,421, 58.3%
     - 34,943, 58.5%
   * - static drop, power at TT
     - 0.37%, 49.0 mW
     - 0.37%, 49.0 mW
   * - clock skew, port skew, clock slew
     - 70 ps, 30 ps, 56.5 ps
     - 70 ps, 29 ps, 56.5 ps

The views written from ``7_eco`` give a mean insertion of 315.7 ps at SS and 191.7 ps at FF, against 315.6 and
191.6 ps from ``6_final``.

Not checked
-----------

The sizing and splitting rounds read slews from the timer, whose new nets carry no parasitics until the next
extraction, so they were judged only by the sign-off run after routing. The retry rule was exercised with one
listed pin; a second stop in the same run was not seen.
