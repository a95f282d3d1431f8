r18: stricter antenna deck on the release layout
================================================

The partition's abstract carries no wires, so the router of either level
cannot see what charges a gate across the partition boundary, and the
sign-off's antenna check and the kit's antenna deck pass most such nets,
because they count a driver that joins the net only through a higher metal
as its protection. The notes on this kit in ``signoff help closing`` give a
stricter copy of the kit's antenna deck that shows these nets. The flow
already places a diode beside the first cell behind each partition input
and, in the top, beside each gate that a partition drives, but that had not
been checked on the GDS.

We ran the stricter deck (written to a scratch folder at run time, not
committed) with KLayout on the GDS that the sign-off of r17 checked, at
commit e6d3054, for both levels: 8 threads for the top and 4 for the
partition, about 12 minutes each.

.. list-table::
   :header-rows: 1

   * - level
     - rules
     - violations
   * - pnc_part
     - Ant.a to Ant.i, every layer
     - 0
   * - pnc_top (with the four partitions)
     - Ant.a to Ant.i, every layer
     - 0

Nothing was changed. The deck was not seen to fail on a bad input, and it
is not part of ``make signoff``, so it is not repeated on later layouts.
The deck ran three times on the same inputs. It writes its report beside
the GDS, so the first two reports were overwritten by the third, whose
figures are given here.
