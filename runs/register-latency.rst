Register access latency at slower clocks
========================================

The interface specification (section Clocks and resets) allowed a request
one ``reg_clk`` cycle over the access latency formula when the host raises
``reg_req`` as soon as ``reg_ack`` falls and ``Tcore`` is above two thirds
of ``Treg``.
That figure was wrong by one cycle.
The design is unchanged.
The specification and the integration notes now allow up to two cycles
more.

Cause
-----

The register side raises its request level only while its synchronized
copy of the core's acknowledge is low.
After the previous access, the request level falls on the edge that raises
``reg_ack`` (edge ``A``), and the core drops its acknowledge on its third
``core_clk`` edge after that, so at most ``3 * Tcore`` after ``A``.
A host that answers at once raises ``reg_req`` after edge ``A + 2``, where
``reg_ack`` falls, and the port would raise the request level on edge
``A + 4``.
That edge sees the core's acknowledge as it stood at ``A + 2``, so the
level waits for edge ``A + 5`` whenever ``3 * Tcore`` exceeds
``2 * Treg``, and never longer, because ``Tcore`` is at most ``Treg``.

The request then runs as the formula says with ``phase`` taken from that
third edge, which makes it one edge later, and one more wherever ``phase``
from the third edge carries the sum over a ``reg_clk`` edge that ``phase``
from the second does not.
The two phases differ by less than ``Tcore``, and so by less than
``Treg``, which bounds the excess at two cycles.
The release 1.6.1 record counted only the first of the two.

Scratch simulation
------------------

The register port alone (``wfsa_regport`` with its synchronizers) ran in
the simulator under a scratch testbench that is not kept in the
repository.
A host read ``BIST_STAT`` (``S`` = 1) 300 times a run, lowering ``reg_req``
in the cycle in which it saw ``reg_ack`` and raising the next request in
the cycle in which it saw ``reg_ack`` low.
Each access was compared with the formula, ``phase`` taken from the second
``reg_clk`` edge after ``reg_req`` rose.
Two core clock phases (137 and 911 ps) were run at each pair, given below
as ``core_clk`` / ``reg_clk`` periods.
A few lines of the log, with ``L - formula`` and the number of accesses:

::

    tcore 3500 treg 4000 offset 137 hold 0: L-formula=0 x150 L-formula=2 x150 | two-late vs third-edge formula 1 x150
    tcore 2700 treg 2900 offset 137 hold 0: L-formula=0 x61 L-formula=1 x180 L-formula=2 x59 | two-late vs third-edge formula 1 x59
    tcore 2666 treg 4000 offset 137 hold 0: L-formula=0 x300
    tcore 3500 treg 4000 offset 137 hold 1: L-formula=0 x300

============  ======================  ======================  ===============
Clocks (ns)   Over the formula, of    Over the formula, of    With ``reg_req``
              300, phase 137 ps       300, phase 911 ps       low at the
                                                              first edge, at
                                                              137 ps
============  ======================  ======================  ===============
1.0 / 4.0     none                    none                    not run
2.0 / 4.0     none                    none                    not run
2.6 / 4.0     none                    none                    not run
2.666 / 4.0   none                    none                    not run
1.0 / 1.4     298 by one              295 by one              none
2.7 / 2.9     180 by one, 59 by two   180 by one, 59 by two   none
2.8 / 4.0     99 by one               99 by one               none
3.5 / 4.0     150 by two              299 by one              none
3.7 / 4.0     214 by one, 1 by two    214 by one              none
3.9 / 4.0     276 by one, 12 by two   275 by one, 12 by two   none
8.9 / 10      114 by one, 47 by two   115 by one, 47 by two   none
4.0 / 4.0     299 by one              299 by one              none
============  ======================  ======================  ===============

Pairs 1.1 / 1.5, 9.7 / 10, 1.0 / 1.0, 2.5 / 2.5 and 10 / 10 gave at most
one cycle over at these two phases.
No access came in under the formula or more than two cycles over it.
In the runs at 137 ps, where the testbench also counted it, every access
two cycles over was exactly one over the formula with ``phase`` taken from
the third edge.
With the host waiting one edge before the next request, every access met
the formula at the eight pairs of the last column.

Fix and what is not checked
---------------------------

Only documents changed.
The interface specification (section Clocks and resets) and the
integration notes (section Release 1.6.1) allow up to two
``reg_clk`` cycles more and say that the request level rises on the third
edge.
No RTL, constraint, flow setting, test or layout changed, and nothing was
built again.

* The testbench still runs ``reg_clk`` at its nominal period only, so the
  rule at slower clocks rests on the RTL and on this scratch simulation.
* Some pairs gave two cycles over at one core clock phase and not at the
  other, so two phases do not find the worst case at a pair.
