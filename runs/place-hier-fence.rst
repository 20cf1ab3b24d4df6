=======================================================
place-hier-fence: lanes fence on a hierarchical netlist
=======================================================

A fence would hold the lanes' whole logic in the east column, not only the
part that the blockages of place-2 push there. With flat synthesis only
the registers keep their unit's name, so the fence needs the hierarchy.
This run synthesized with SYNTH_HIERARCHICAL = 1, which keeps every
module and prefixes every cell with its unit (cov_lanes/_0774_), and
fenced the 8,942 cells of ingest, snap_banks and cov_lanes in an
exclusive region of 149,579 um2 east of the strips.

Global placement stopped:

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

The fence holds its cells at well over the 0.60 target density, and the
placer's regions are hard fences whose outside it treats as occupied, so
a larger fence would take the corner's space from the tracker. Because
place-2 showed that the blockages alone close at global routing after
repair, the flow stays with flat synthesis and the blockages. The fence
and the hierarchical netlist were left out of the committed flow.

No equivalence check was run on the hierarchical netlist. Its flop count
(4,063) is close to the flat synthesis of the same RTL in place-3 (4,066).
