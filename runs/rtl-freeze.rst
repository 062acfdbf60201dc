RTL freeze
==========

The RTL is frozen at commit 46309fe, the last commit that changes ``rtl/``.
Its one change after the first full pass is the reset synchronizer's test
bypass, written as an OR gate so that ``crossings`` can see the raw reset
stop at ``test_mode`` (top second pass record).
The tile's RTL has not changed since commit 4724249.

=================  ==============================  ==========================
Level              Outline                         Layout
=================  ==============================  ==========================
``wfsa_tile``      88.0 x 63.2 um, rectangle,      tile second pass, 15,618
                   signals M1 to M6                synthesized cells
``wfsa_top``       473.04 x 236.52 um (2:1),       top second pass, 21,563
                   signals M1 to M7, power M8      synthesized cells of its
                   and M9                          own, eight tiles, 34
                                                   memories
=================  ==============================  ==========================

After the freeze an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message, and the levels
that it touches are laid out and signed off again.
The bench, the reference model, constraints and layout scripts are not
frozen.
