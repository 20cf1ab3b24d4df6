===========================================================
s150-trial-8: port cells fixed before routing, stopped
===========================================================

Run s150-trial-8 gave ``goshenite_s150``'s ports ``goshenite``'s port
cells at the end of the clock tree stage, before any routing, so that the
abstract's antenna figures could equal ``goshenite``'s. It ran ``make
LEVEL=goshenite_s150 signoff THREADS=7 FLOW_CORES=7`` in a clone with
``PORT_CELLS`` set to ``flow/goshenite_ports.tsv`` as written from
route-15's final database, on the repaired RTL of commit dfbdee3, from
08:02 to 09:24 UTC on 28 December. The first start, at commit 7d93e97, ran
synthesis, placement and the tree, and stopped in global routing, because
the step had held an output port's driver and the resizer could not place
a buffer in front of its load (RSZ-3006). Commit 57811d0 holds no output
driver, and the run went on at that commit from the tree stage, whose
inputs it had not changed.

1. Method
=========

``flow/port_cells.tcl`` runs at the end of ``flow/cts_repair.tcl``. Every
port whose net carries other cells than the table gives, or whose input
cell stands more than 20 um from the pin, gets the table's cell beside its
pin in front of the cells it had, with the table's diodes. Every port net,
its diodes and each input's cell are then held for the rest of the flow,
so that no repair, reroute or antenna repair reaches them. This is the
third way tried. The first gave the cells in the repair stage after
routing (s150-trial-3 and s150-trial-4), and the second freed the held
nets for antenna repair and replaced far cells as well (s150-trial-6 and
s150-trial-7). Both are described in run record s150-trial-2 to
s150-trial-7.

2. Result
=========

The step placed the table's cell at 93 of the 261 ports and held 259 port
nets. The clock port ``fabric_clk`` was left to the tree.

.. code-block:: text

   [INFO FLW-0885] 93 of 261 ports given the table's cell beside their pin
   [INFO FLW-0885] 259 port nets, their diodes and input cells held for the rest of the flow

Global routing and its antenna repair ended with no violation, and
detailed routing finished. The setup repair after routing, which may no
longer size or buffer the held input cells, could not clear the paths
from the register file, and its estimate of the worst setup slack at the
slow corner is given for each round in the following table.

======== ================= ================= =================================
Round    Setup before      Setup after       Outcome
======== ================= ================= =================================
1        -0.085 ns         -0.062 ns         216 nets routed again
2        -0.057 ns         --                stopped (RSZ-0074)
======== ================= ================= =================================

.. code-block:: text

   [INFO FLW-0961] before: setup WNS -0.085 TNS -1.761 slow, hold WNS 0.017 fast, 0 slew, 0 capacitance
   [INFO FLW-0961] after repair, changed nets estimated: setup WNS -0.062 TNS -1.045 slow, hold WNS 0.101 fast, 0 slew, 0 capacitance
   [INFO FLW-0961] before: setup WNS -0.057 TNS -0.880 slow, hold WNS 0.097 fast, 0 slew, 0 capacitance
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place14459/X' and net 'net14456' at grid (601200, 25200): found route to 1 pins, expected 6

The standard flow without port cells reaches setup +0.129 ns before its
first round on the same RTL (s150-trial-9, release record 1.4). The
second round would have been the last that the repair stage allows to
change the layout, and it started 0.057 ns short. The run was not
restarted, and no database of this trial was signed off, so the port
cells' antenna figures after detailed routing were not compared with
``goshenite``'s.

3. Outcome
==========

The abstract's antenna figures of ``goshenite_s150`` still differ from
``goshenite``'s. Three ways of giving the ports ``goshenite``'s cells
have now failed, so the target stays open with the best figure of
s150-trial-5 (19 input pins against route-14) and the figure of
s150-trial-9 against route-15 (release record 1.4). ``PORT_CELLS`` is
not set for any level.
