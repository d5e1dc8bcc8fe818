Capture delay ECO for release 1.2
=================================

Release 1.2 adds CAPTURE_DELAY (*Ibarra-DPD interface*, Capture) as a
functional ECO on release 1.1's routed top, by the stages of *Ibarra-DPD
specification*, Release 1.2 ECO. The tile, the SRAMs, the ports, the pins and
their order, the outline, the power grid and the clock tree are 1.1's. This
record covers the runs that decided the ECO: the development runs 25 and 25a,
the ``make signoff`` run 26 with ``--record`` and the release runs of run 27.

The patch
---------

The patched synthesis of the top has 6,708 cells and 2,610 registers (1.1:
6,579 and 2,583). ``scripts/eco_patch.py`` compared the 8,731 endpoints that
both netlists have: 7,968 have cones of the same structure, 718 were proved
equal by the solver and 72 differ. With the 27 new registers' inputs that is
99 changed endpoints:

=========================================== ==========================================================
Endpoints                                   Why they change
=========================================== ==========================================================
``u_slave.capture_delay[7:0]``, two flags   new: the register and its data-phase read and write flags
``u_capture_engine.lag[7:0]``,              new: the lag register and the ADC write counter
``adc_count[8:0]``
``u_capture_engine.capture_enable``,        the capture now ends on the ADC counter
``done_toggle``
``u_adc_capture`` write, enable and         the ADC SRAM takes its own write enable and address
address registers (10)
``u_slave.state[0]``                        0x0020 no longer gets ERROR
``ahb_hrdata[31:0]``                        the read data multiplexer has the new register
=========================================== ==========================================================

The cones behind them hold 322 gates of the patched netlist. Four cells that
the RTL names and both netlists have alike (among them the compute reset's
bypass) are used where they stand.

What the stages did (run 26):

======================================= ======== =========================================================
Figure                                  Value    Bound or note
======================================= ======== =========================================================
cells added                             386      at most 436: 322 gates, 27 flip-flops, 8 buffers of the
                                                 repair and 29 hold buffers of the shift stage
cells removed                           70       at most 100: gates of 1.1 left without loads
cells resized                           0        old cells are held at their sizes
cells moved                             0        old cells are locked while new ones are legalised
nets rerouted                           693      at most 922
new scan flip-flops                     27       17 on chain 17 (2,386 to 2,403), 10 on chain 16 (193 to
                                                 203)
router markers after detailed routing   3        the same three M5 spacing markers at the die edge as in
                                                 1.1's route (pins of ``code_in[32]``, ``code_in[76]`` and
                                                 ``code_out[118]`` against VSS); sign-off's DRC passes
======================================= ======== =========================================================

The top's own last repair rounds of 1.1, run on the ECO's database, found
nothing to repair (flow log: ``func before setup 61.777 hold 10.530``,
``shift before setup 0 hold 10.530``).

Attempts that failed
--------------------

The first layout of the patch (stage log, not a sign-off run) hung the 17 new
``clk`` flip-flops on the clock leaf of ``u_capture_engine.adc_data[0]``, the
first register of the module in name order. That leaf carries the register
nearest the mean clock arrival, to which the SDC refers the port budgets. The
flow's setup slack on the port paths fell from +76.4 ps (1.1) to +53.1 ps
(``obs_data[0]`` into ``adc_data[0]``), and hold repair put four buffers on
that input path. The new flip-flops now take the leaf of the existing register
whose inputs overlap their own most, ``u_capture_engine.capture_enable``, and
the flow read +61.4 ps.

Run 25 (commit 48686eb, the whole sign-off of ``dpd_top_eco``) failed two
checks besides ``levels`` and ``record``, which need the tile's own run and a
recorded row:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 33 ports meet logic with no buffer or pad between: ahb_haddr[0],
              ahb_haddr[10], ahb_haddr[11], ahb_haddr[12], ahb_haddr[13] and 28 more
    FAIL  slack        35 of 36 items passed
            fail hold/shift/FF: -0.001831 ns (at least 0), rst_n to u_capture_engine.done_toggle$_SDFFE_PP0P_/D

The flat timing check read the same path at -8.1 ps. Two causes. The patch
had copied the compute reset's bypass cell into the ECO, so the raw reset
reached the done toggle through two gates instead of 1.1's buffered reset
net. And the flow's view of the path was +9.4 ps, since the mean clock
arrival that the port budgets count from differs: the top alone counts the
top's registers, sign-off adds the tiles' clock pins and the flat check the
tiles' registers. New gates had also been joined to the AHB input ports
directly. The fixes, all in commit 886edfd: named cells that both netlists
have alike are used in place, new loads of an input port take the net after
its buffer, and a hold stage in shift at FF alone buffers only the nets that
the ECO's cells drive, with a margin of 20 ps for the 17.5 ps between the
flow's and the flat check's views. The flat check then read +3.1 ps for the
worst shift hold at FF (``rst_n`` into the compute reset's first stage, a path
of 1.1) and sign-off +10.0 ps.

A first version of the hold stage, with a 30 ps margin and without holding
the old nets, put 40 hold buffers on paths of 1.1 in a development copy of
the build. It was not kept.

Run 25a (the working tree of commit 602c686, ``--only`` every check but
mutants, drc, lvs and levels) passed all it ran but ``design``: the patched
bench had 13 runs, and the design check allows 12. The two reset tests of
the patch now share one run, ``delay_resets``.

Release 1.1 against release 1.2
-------------------------------

Run 26 is ``make signoff`` with ``--record`` from a clean clone of commit
edde3a6. It built release 1.1's tile and top from their sources, ran the ECO,
and ended in SIGNOFF PASS for ``dpd_tile`` (27 checks) and ``dpd_top_eco``
(30 checks), with every own check passing on the ECO's layout and failing on
its planted bad input (``make signoff: exit 0``). The 1.1 column is run 23.

::

    PASS  frozen       7 of 7 items passed, 40 s
            note: placement: frozen.except allows 70 changes
            note: clock_tree: frozen.except allows 27 changes
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS dpd_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

============================================ ==================== ====================
Figure                                       Release 1.1 (run 23) Release 1.2 (run 26)
============================================ ==================== ====================
top setup at SS, functional                  +73.7 ps             +73.2 ps
top hold, every mode and corner              +10.0 ps             +10.0 ps
top setup in shift at SS                     +0.26 ns             +0.25 ns
tile setup and hold                          +2.5, +1.7 ps        +2.5, +1.7 ps
flat timing, every path: setup SS, hold FF   +10.1, +10.5 ps      +10.1, +10.5 ps
flat timing, worst shift hold at FF          not recorded         +3.1 ps
power, top with 16 tiles, TT on the workload 184.68 mW            184.71 mW
power, top without the tiles                 11.6 mW              11.6 mW
IR drop of the top, VDD and VSS              0.48%, 0.72%         0.48%, 0.72%
hold buffers of the top                      6.87%                6.72%
SLVT share of the top                        5.9%                 5.8%
placed cells of the top                      9,937                10,253
cell area of the top                         1,461 um2            1,493 um2
synthesized cells and registers of the top   6,579 and 2,583      6,688 and 2,610
insertion delay at SS                        422.2 to 442.1 ps    421.7 to 441.6 ps
scan chains 16 and 17                        193 and 2,386        203 and 2,403
mutants and coverage of the top              96.7%, 99.2/99.1%    96.7%, 99.2/99.1%
============================================ ==================== ====================

The hold buffers' share fell because the cell area grew by the patch while the
hold buffers' area stayed 100.4 um2. The top's synthesized cells are the
sign-off's count of the patched netlist (6,688, buffers and ties aside from
6,708).

Run 27 is the release runs at 06280ac on run 26's build, after ``make
handoff`` wrote the set with a clean tree (manifest: ``# commit
06280aceae97eb68c0718cd83048e194f9cc5b69``, ``# tree clean``):

::

    SIGNOFF PASS dpd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpd_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Not run or unchecked
--------------------

- The patch compares endpoints of the netlists that the layouts were built
  from. Its choice of endpoints is proved right only by the sign-off's
  equivalence of the final layout with the patched synthesis and the RTL,
  which passed; the structural and random comparisons are not proofs.
- The patch copies every cone in full, so it holds new copies of decode logic
  that old gates still compute for unchanged endpoints. No old gate other than
  the four named cells is shared.
- The flow's shift hold at FF reads port paths 17.5 ps more optimistic than the
  flat timing check, which the hold stage's margin covers. The cause is the
  different set of registers that each averages for the port budgets' mean
  clock arrival; it was not changed.
- Power is sign-off's estimate on the bench's workload, as for 1.1. The
  workload runs at D = 0, so the ADC window's D more cycles of capture in a
  D > 0 capture are not in the figure.
