r24: stricter antenna deck on release 1.3
=========================================

The partition's abstract carries no wires, so the router of either level
cannot see what charges a gate across the partition boundary, and the
sign-off's antenna check and the kit's antenna deck pass most such nets,
because they count a driver that joins the net only through a higher metal
as its protection. r18 ran a stricter copy of the kit's deck on release
1.1's GDS by hand; it is now the own check ``make check-antenna`` (part of
``make checks`` and so of ``make signoff``), which writes the edited deck at
run time, checks that each edit took, and fails on any violation and on a
marker database that is missing, unreadable or lists no antenna rule.

Run: ``make check-antenna`` at commit 96fb3b6 on the GDS of r23's layouts
(commit 201f672; the build was kept, and the GDS written again came out bit
for bit the same: pnc_part sha256 51550792..., pnc_top 6ce0867a...).
KLayout 0.30.8, deep mode, the partition and the top side by side (4 and 8
threads asked; each ran on about one core).

.. list-table::
   :header-rows: 1

   * - level
     - polygons
     - rules
     - violations
     - time
   * - pnc_part
     - 17,003,830
     - 31 (Ant.a to Ant.i, each metal and via)
     - 0
     - 7 min
   * - pnc_top (with the four partitions)
     - 74,931,559
     - 31
     - 0
     - 17 min

Broken input: ``make check-antenna-broken`` draws one gate of 0.13 um2
whose poly is contacted to a bare 1,000 x 0.3 um Metal1 wire with no diode.
The check fails it with 7 violations (Ant.b on Metal1 and on each layer
above, whose ratios are cumulative) and CHECK FAIL. The first attempt, with
a relative report path, left no marker database (KLayout opened the path
from the deck's folder), and the check failed on the missing report.

Nothing in the layouts was changed.
