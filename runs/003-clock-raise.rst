Clock raise to 115 MHz
======================

The clock-raise revision takes the routed 110 MHz database (48 BTIC entries, no router
markers) to a clk period of 8.696 ns. Only standard cells may change, and the port
budgets keep their values in ns. ``make eco`` ran the first ECO round from
``build/icache/6_final.odb`` with sign-off's SPEF files of that database for both
corners (the 110 MHz run of ``signoff run signoff/icache.toml``).

The round found nothing to repair. Setup at 8.696 ns was already met at the slow corner,
so the round changed no cell and ``make eco`` stopped after it. The round's report reads
as follows before repair, on sign-off's parasitics::

    round eco1 at clk period 8.696 ns
    before the round
    worst slack max 0.415
    worst slack min 0.040

    after the round
    cells before the round: 35761
    changed or new cells: 0
    router DRC markers: 0
    changed in every round so far: 0 (0.00 %)

Rounds
------

===== ================ ============= ============== ==================== ===========
round changed cells    share so far  router markers antenna violations   equivalence
===== ================ ============= ============== ==================== ===========
eco1  0                0.00 %        0              0                    equivalent
===== ================ ============= ============== ==================== ===========

The limit is 3 % of the 35,761 cells other than fill, which is 1,072 cells. The
equivalence job proved the round's netlist equal to the RTL with ``scan_en`` held at 0.

Slack
-----

Sign-off's figures come from its timing check, at the slow corner for setup and the fast
corner for hold. The flow's figures are the ECO round's own extraction.

============================== ============ ============ ============ ============
figure                         110 MHz      115 MHz      115 MHz      115 MHz
                               sign-off     flow         round input  sign-off
============================== ============ ============ ============ ============
setup, slow corner (ns)        +0.818       +0.458       +0.415       +0.424
hold, fast corner (ns)         +0.040       +0.076       +0.040       +0.040
============================== ============ ============ ============ ============

The worst setup path at 115 MHz runs from the BTIC target SRAM to
``u_fetch_addr.next_address[24]``. The worst hold end is the BTIC instruction SRAM's
data input from ``u_btic.capture_buffer[42]``. The flow's extraction reads setup about
43 ps better than sign-off's parasitics, and the round's default setup margin of 0.05 ns
covers that. The flow's 115 MHz report in the route stage set its own setup uncertainty
of 0.261 ns. It now takes the constraints' 0.273 ns, as the round does.

Since the round changed nothing, ``build/icache/eco/6_final.def`` is the same file as
the 110 MHz DEF, byte for byte, and the GDS is made again from it.

What failed or was not checked
------------------------------

Sign-off's ``frozen`` check does not judge this revision. It stops with "frozen.start is
the final layout itself", so the revision cannot pass sign-off while it equals the
110 MHz database.

A trial round in a scratch folder shows how the flow handles a real change. It aimed at
a setup margin of 0.6 ns and resized 32 cells (0.09 %), 29 up and 3 down, one of them a
register. The router left no marker and no antenna violation, the equivalence job
passed, and sign-off's frozen check passed all five items (logic, pins, pin order,
outline and clock tree). Sign-off's timing read +0.535 ns of setup and +0.040 ns of
hold at 115 MHz. A second trial at a period of 7.0 ns changed 2,826 cells (7.90 %), and
the round stopped with "ECO rounds changed 7.90 % of the cells, over the 3 % allowed".

The 115 MHz timing checks of the revision (parasitics, electrical, slack, corners,
constrained, clocks, exceptions and sdc) pass, with ``period_ns=8.696``,
``setup_slack_ns=0.42348`` and ``hold_slack_ns=0.040266``.

These figures come from sign-off runs limited to the timing group and to the lock,
design and frozen checks. The full sign-off run of the revision (bench, equivalence,
layout, DRC and LVS) has not finished for this record. Its layout is the 110 MHz
layout, so those checks can only repeat the 110 MHz run, but they have not been run on
the revision itself.

The frozen check cannot judge a round that changed nothing: it refuses a final layout
that equals its start. That item stands in ``signoff/pending`` with the reason, and
``make signoff`` compares the two DEFs byte for byte in its place while no round has
changed a cell. We did not ask the round for an extra margin to make a change, since
setup is met without one.
