Ibarra-DPD design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was found later by reading
the plan against the requirements. Each row below is a failing case that held
for the plan, with the change made and the test or run that must show it. A row
whose cover is not yet built says so, and stays open until it is.

First review
------------

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
1  A load that starts one cycle after a swap strobe reaches tiles   high     The top runs a 16-cycle swap window from each strobe that it       bench run ``swap``: a load one cycle after a strobe, strobes 1, 5
   0 to 6 before their copy edge, so those phases run one                    issues. No load word and no second strobe leave the top inside     and 15 cycles apart and 16 apart, checked against the model, and
   coefficient of the next set. Two strobes five cycles apart                it, and a frame strobe inside it, or during a load, is dropped     DROP_COUNT read back
   leave tiles 11 to 15 on another set than tiles 0 to 9.                    and counted.
2  The capture enable reaches tile p after p + 1 cycles while the   medium   The engine writes its first word 33 cycles after it raises the     bench run ``capture``: every slot of words 0 and 255 against the
   data travel west, so the first 14 words after the enable hold             enable and lowers it only after its last write. An AHB read of a   applied vectors, and an AHB read during a capture
   stale codes in their upper slots.                                         capture SRAM during a capture gets ERROR.
3  At K = 12 three sets need 8,640 bits against 8,192 in a bank,    medium   K is limited to 11. If trial synthesis points to 12, K stays at    elaboration check of K in the tile RTL and the model's range
   so set 2 would run past word 127 onto set 0.                              11 and the planned size is corrected.                              check; the sizing record in runs/
4  The wrap budget took 80 ps for the flip-flops and 30 ps of       high     The wrap's registers and repeaters are SLVT, the trees hold its    the tile's wrap constraint, and the flat timing script on every
   skew. Scan flip-flops at SS take about 149 ps with setup, the             launch and capture registers within 35 ps, and each tile's         wrap path at SS (setup) and SS and FF (hold)
   trees allowed 90 ps, and OCV on unshared branches adds about              feedthrough gets at most 30 ps, derived in the specification's
   38 ps, so 16 tiles at 35 ps missed by about 150 ps.                       Budgets section.
5  A compute reset during an AHB read of a capture SRAM stalls the  high     Each reset is synchronised into the other domain and clears both   bench runs on resets: each alone in mid-traffic, at its minimum
   bus for the whole reset. A fabric reset after a completed load            ends of every handshake. While the compute side is in reset, or    length, in each cycle of a transfer between clocks, and an access
   command flips the request toggle, and the compute side starts a           not yet seen out of it, clock-side accesses get ERROR and no       in the first cycle after each reset ends
   second load from reset values.                                            command is taken.
6  Coefficients of tiles 2, 5, 10 and 13 span two AHB words. A      medium   The load bank and set are locked on ``hclk``; a write to a word    bench run ``ahb``: a write to the set under load gets ERROR and
   write to the set under load can give a tile a value that is               of the locked set gets ERROR.                                      the loaded values are the old ones
   neither old nor new.
7  A fabric reset inside the register file's setup window clears    medium   The SRAM wrappers drive every macro input from registers without   the floorplan and structure script in CI, which fails if a
   the write address registers asynchronously while the write                asynchronous reset, cleared synchronously.                         register with an asynchronous reset drives a macro input, seen to
   enable is still seen high, so an unaddressed word is written.                                                                                fail once on a bad input
8  The output budget was counted from the ``clk`` pin, so 550 ps of none     Port budgets count from the mean clock arrival at the port         sign-off's clocks and slack checks at the top, and the port
   insertion seemed to leave no time for ``code_out``.                       registers; the port registers of all tiles stay within 30 ps of    register spread in the flat timing script
                                                                             their mean, with a hold pad on each ``code_in`` bit.
9  A 46 um tile pitch is 851.85 sites and off the M3 and M5         medium   Tile outline 42.336 x 146.88 um, channel 3.888 um, pitch 46.224    the floorplan check script in CI (outline, pitch and pin grid)
   tracks, so the tile instances' vertical pins miss the top's               um, a multiple of 0.432 um.
   tracks, and 148 um is not a whole number of rows.
== ================================================================ ======== ================================================================== ==================================================================

Second review
-------------

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
10 The plan counted latency from the input register at edge n to    high     The round-and-saturate register at edge 11 is the output           bench: the latency from ``code_in`` pins to ``code_out`` pins is
   the output register at edge n + 12: thirteen registers in                 register, and latency is defined from pin to pin as 12 cycles.     checked at the ports in every run
   series, so a code is on the output pins 13 cycles after it was
   on the input pins, one over the limit.
11 A bank write right after the LOAD write reaches the bank before  high     The lock is taken on ``hclk`` in the cycle that accepts LOAD and   bench run ``ahb``: a write to the loaded set immediately after the
   the compute side's busy flag has crossed back, so it gets OKAY            released only when the load-done toggle arrives.                   LOAD write gets ERROR
   and the tiles receive a mix of old and new coefficients.
12 An asynchronously asserted reset changes the synchronous clear   high     Both resets are synchronised for assertion as well as release,     the structure script in CI (no asynchronous reset outside the
   and the address of a wrapper register inside its setup window,            and every register other than the synchronisers uses its reset     reset synchronisers); sign-off's crossings check on the reset
   so the macro cleanly writes a word that was never addressed.              synchronously. This changes the plan's "asynchronous assertion".   synchronisers
13 The banks' single read port serves both the loader and AHB       medium   The loader has priority on the read port, and an AHB bank read     bench run ``ahb``: bank reads throughout a load, checked against
   reads, with no rule for a collision, so an AHB read can take the          waits for a free cycle.                                            the written data, and the loaded values checked in the outputs
   port in a cycle that the loader needs.
14 The top's scan stitch ran each top chain segment into tile 0's   medium   The top's clk flip-flops form chain 17 of their own, from the new  sign-off's equiv and rtl checks at the top (the macros item); the
   scan inputs, which the RTL ties to the scan_in ports, so the              port scan_in[17] to scan_out[17], both on the west edge, so tile   scan trace, which requires chains 0 to 15 to pass the tiles only
   equivalence of the top's netlist couldn't be shown with scan              0's scan inputs stay on the scan_in ports as in the RTL. This
   held off.                                                                 changes the scan ports (18 chains at the top).
== ================================================================ ======== ================================================================== ==================================================================

Review of the scan change
-------------------------

The change of row 14 was reviewed in the same way, against the requirements and
the changed plan.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
15 The interface gave no timing budget for the scan ports, and tile medium   The interface's Timing at the ports lists the scan ports' budgets  sign-off's sdc, constrained and slack checks at the top in both
   0's first scan flip-flops are now clocked by the tile's tree              in functional operation and the 2.0 ns of every port in shift. The modes (run 14)
   rather than the top's, so a tester has no stated hold window for          top's registers are clocked with the tiles' (434.6 against 426.4
   scan_in[15:0].                                                            ps mean arrival at SS), so one budget serves all scan inputs.
16 The RTL ties scan_out low while the netlist drives it from the   medium   None needed: the equivalence checks leave the scan outputs out as  sign-off's equiv and rtl checks at the top, all 5,850 macro inputs
   chains, so a netlist with scan held off could still differ from           ports that the layout inserts, but compare every tile input. The   proved (run 14)
   the RTL at scan_out[17].                                                  plan's Scan section now says so.
17 The integration notes gave no chain lengths or parities, which a low      The integration notes' Scan section lists every chain's clock,     the scan flush check, which traces and flushes every chain
   test program needs.                                                       length and parity.
18 The plan placed the code capture SRAM (84.0 um tall) in the      low      The plan's Floorplan section gives its actual place, 47.52 to      the placement check and the layout picture of run 14
   north half of a die 133.38 um tall, which can't hold it.                  131.52 um, at the north end.
== ================================================================ ======== ================================================================== ==================================================================

Review of the 5:1 outline
-------------------------

The floorplan was derived again for a strip of about 5:1, and the wrap budget
with it. The changed Floorplan and Budgets sections were reviewed against the
requirements in the same way, with the pin counts, the lane budgets at SS and
FF and the SRAM stack at the new height worked through.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
19 The tile's hop budgets take a minimum input delay of 0 (20 ps on medium   None in the tile's budgets: they judge a tile alone. Every hop is  the flat timing check at SS and FF (run 19): worst hop hold 18.0
   the history lanes), which leaves out the skew between the                 timed in the array with its real clock arrivals, at SS and FF,     ps at FF (history), every path +10.4 ps at FF
   launching and capturing tiles, up to 35 ps, and its OCV at FF.            which is where the skew enters.
20 ``code_in`` and ``code_out`` budgets read from the ``clk`` pin   medium   The Budgets section counts every port budget from the mean clock   sign-off's sdc and slack checks at the top (run 19)
   would miss by 87 ps (setup of ``code_out``) with 550 ps of                arrival at the port registers, as the locked limits do, and the
   insertion, so the reference must be stated for the neighbours.            integration notes give the reference register of each clock.
21 The stacking text did not say that stacks start at the south     low      The Floorplan section states the rule from the south edge, every   the placement check and the layout picture (run 19)
   edge, and left bank 1's place and the ADC capture's pin channel           memory's x and y, and the channels that its pins face.
   unstated.
22 West pins were said to route over the SRAMs on M5 to M7, and M7  low      The Floorplan section puts the west pins on M6, as the floorplan   the floorplan check in CI and sign-off's routing check (run 19)
   only above the tiles, which contradict each other.                        script places them, and the top on M1 to M7.
23 The die height of 148.5 um is not a multiple of the 2.16 um y    low      None: that grid holds the origins of the tiles and macros (8.64,   sign-off's placement check (run 19)
   grid.                                                                     62.64 and 0 um), which lie on it. The die is 550 whole rows.
24 The wrap budget took the launch flip-flop's 69 ps without the    low      The derivation derates it to 72.5 ps: 658 ps for the segments and  the flat timing check: wrap setup +280.5 ps at SS (run 19)
   5% late derate, which overstates the margin by 3.5 ps.                    a margin of 48 ps.
25 The plan said the design is built at K = 9 while the outline is  low      The specification now says K = 11 throughout, as the RTL's         sign-off's size check: 17,436 synthesized cells at K = 11 (run 19)
   sized from the cells at K = 11.                                           default, with the set size (42 words) and load time (266 cycles).
== ================================================================ ======== ================================================================== ==================================================================

The cases below were worked through and hold.

========================================================================== ==========================================================
Case                                                                       Covered by
========================================================================== ==========================================================
Tile 688 sites by 488 rows, 37.152 x 131.76 um, 4,895 um2 under 5,000;     the floorplan check in CI and sign-off's goals (run 19)
57.7% at the start, 58.6% at eight rows fewer
Widths of 680 and 696 sites give 4.85:1 and 5.09:1; 688 gives 4.97:1,      the floorplan check in CI, die ratio within 5% of 5:1
die 737.424 x 148.5 um, 109,508 um2 under 112,000
Tile edges: 321 west and 307 east pins (M4 and M6) against 2,745 M4 and    the floorplan check in CI (pins on their edges and layers)
2,058 M6 tracks; 19 north and 14 south pins on M5 across 37.152 um
The top's north and south edges: 14 ``code_in`` and 14 ``code_out``        the pin order of the integration notes (run 19)
pins over each tile, 224 on each edge
Wrap arithmetic: 658 ps for 16 x 30 + 20 + 30 + 2 x 40 ps and 48 ps of     the flat timing check, wrap setup +280.5 ps, hold +204.1 ps
margin; the 16 repeaters keep the wrap's hold safe at FF                   at FF (run 19)
SRAM stack at 148.5 um: code capture 62.64 to 146.64 um, ADC capture and   sign-off's placement and macros checks (run 19)
bank 0 under it, bank 1 on a stack of its own; top region 80.784 um
Logic band 29.8 x 148.5 um against about 2,400 um2 that the top's logic    the layout picture and the top's placement (run 19)
needs at 58%
========================================================================== ==========================================================

Release 1.1
-----------

The changes for release 1.1 (the product generator's edge-5 operands, the
memories' clock gates, the held outline and the power targets) were reviewed
against the requirements and the changed plan alone.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
26 The held outline is checked only from above: cells of 2,700 um2  medium   The floorplan script stops above 58% of the held outline, and the  the floorplan check in CI; starting utilisation 57.66% (run 23)
   (55.2%) would pass, and nothing says what follows above 58%.              floorplan check holds the starting utilisation within 3 points of
                                                                             58% on either side. The Floorplan section states both and the
                                                                             cells of release 1.1.
27 The clock-gate sentences of the Memories section fell between    low      The reset sentence now follows the wrapper registers directly,     none needed (text)
   the wrapper registers and "the reset that clears it", which then          and the clock gates have a paragraph of their own.
   reads as a reset of the macros' contents.
28 The power targets round in opposite directions: 10.83 mW is      low      The Power section states release 1.0's figures and their run. The  sign-off's goals at both levels (run 23)
   7.99% and 196.0 mW 8.02% below 11.77 and 213.1 mW, and the                targets stay 10.83 and 196.0 mW, as the release asks, and are
   figures they rest on are not stated.                                      called about 8% below.
29 The top's power counts each memory's Liberty power and the       low      None: sign-off adds the specification's 2 mW a macro to each       the top's sign-off power check (run 23)
   specification's 2 mW a macro, so the memories are counted twice.          macro's Liberty power, as it did for release 1.0, so the two
                                                                             releases are compared alike. The Power section says so.
30 The Pipeline table said "the cubes, then the squares and cross   low      The table names edge 5 for the cubes and the operand squares and   none needed (text)
   products", while both are registered at edge 5.                           cross products alike.
== ================================================================ ======== ================================================================== ==================================================================

The cases below of the release 1.1 review were worked through and hold.

========================================================================== ==========================================================
Case                                                                       Covered by
========================================================================== ==========================================================
The edge-5 squares and cross products equal the old edge-3 ones carried    the bench on the RTL and the final netlist, equivalence
two cycles, for every code sequence; the signed part-select and the        and mutants at the tile's sign-off (run 23)
rebuilt low bits hold for every m from -512 to 511
No register after edge 5 depends on a coefficient except through edge 6;   the bench runs ``swap`` and ``workload`` (run 23)
latency stays 12 cycles; 171 flip-flops fewer (333 to 162)
A memory clock gate opened by the registered enable passes exactly the     the bench runs ``capture``, ``ahb``, ``swap`` and the reset
edges at which the macro acts: reads, writes, the bank write port on       runs on the top's RTL and final netlist (run 23)
``hclk``, a loader read during an AHB read, back-to-back accesses, the
first cycle after reset; read data holds in idle cycles
Held outline: 4.97:1, die 109,508 um2 and tile 4,895 um2 under their       the floorplan check in CI and sign-off's goals (run 23)
goals, pitch 41.04 um, channel 3.888 um
The memories' clock pins draw 2.69 pJ a cycle each: 3.03 mW at 1.125 GHz,  the top's sign-off power check (run 23), an estimate on the
0.67 mW at 250 MHz, 13.45 mW for the six pins ungated                      memories' typical-only Liberty
========================================================================== ==========================================================

Release 1.2
-----------

The capture delay of release 1.2 and the plan of its ECO (*Ibarra-DPD
interface*, Capture, and *Ibarra-DPD specification*, Capture engine and
Release 1.2 ECO) were reviewed against the requirements and those two
documents alone.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
31 The firmware rule set D to the loop latency less 16 cycles. Code high     The rule is the loop latency from ``code_out`` back to             none needed (text); the bench's ``delay_capture`` run checks
   word w leaves on ``code_out`` 12 cycles after ``code_in``, so             ``obs_data``, less 4 cycles, which matches loops of 4 to 259       each ADC word against the sample D edges after 1.1's
   with a 20-cycle loop ADC word w held the response to code word            cycles.
   w - 12.
32 Nothing said that a CAPTURE_DELAY write right after CAPTURE gets medium   Both documents state that CAPTURE_BUSY is set in the cycle that    the bench's ``delay_write`` run: a write in the transfer right
   ERROR. If the busy flag were set a cycle late, the write would            takes CAPTURE, and the interface lists the case. The design sets   after CAPTURE gets ERROR and the capture keeps D = 200
   get OKAY and change D while the command crosses.                          it so.
33 At D = 255 the 9-bit code counter steps from 511 to 0 as the     medium   The specification states that each SRAM is written only while the  the bench's ``delay_capture`` run at D = 255 checks words 0 and
   enable falls, and a write at 0 would overwrite code word 0.               enable is high, and that both counters stand still once it falls.  255 of both SRAMs after completion
34 The interface did not say what COMPUTE_READY does across         medium   The interface states that ``hresetn`` does not change              the bench's ``delay_reset_fabric`` run, with transfers in the
   ``hresetn`` alone, so the first access after it had no stated             COMPUTE_READY (its synchronisers have no reset).                   first cycles after the release
   outcome.
35 The sentence on a reset in mid-capture said the code capture may medium   The interface gives the words written: code words 0 to c - 1 and   the bench's ``delay_resets`` run with D = 180 and D = 120
   hold fewer words, where the ADC capture, D words behind, does.            ADC words 0 to c - D - 1.
36 The plan let the top's last repair rounds of 1.1 run on the      medium   None in the flow: the rounds found nothing to repair. Any cell     sign-off's frozen check on the ECO top (runs 25a and 26)
   whole ECO database, which could resize or move old cells that             that they resized or moved would fail the frozen check, and the
   the ECO must hold.                                                        plan says so.
37 The bounds used 355 cells and 470 nets, which the plan's figures low      The bounds follow the final patch: 349 cells (436 with a quarter)  sign-off's goals check on the ECO top
   do not give (322 gates and 27 flip-flops are 349).                        and the 461 nets at its gates' pins and changed endpoints (922).
38 A new flip-flop's scan neighbour could be a synchroniser stage,  low      The neighbour is a register of the same module on the same clock   the own scan flush through chains 16 and 17, and sign-off's
   or on a gated clock leaf, and the link from it is driven by an            source and never a synchroniser stage. The link is timed in shift  shift-mode hold at FF (runs 25a and 26)
   old cell, which the hold stage doesn't buffer.                            by sign-off and the flat timing check.
39 No constraint bounds the new crossing from CAPTURE_DELAY to the  low      None needed: the constraints already bound every path between the  sign-off's crossing and exception checks (run 25a)
   lag register.                                                             clocks to one ``clk`` period of data path delay. The
                                                                             specification now says it covers this path.
40 "``rst_n`` keeps it, as it keeps every ``hclk`` register"        low      The interface names the registers that ``rst_n`` keeps, and the    none needed (text)
   contradicts LOAD_BUSY and CAPTURE_BUSY clearing; the                      specification names the two flags and the COMPUTE_READY rule.
   specification left out the data-phase flags and the
   COMPUTE_READY rule.
41 The ECO starts from a filled layout, which leaves no free site   low      The patch stage takes the fill out before placing and puts it      sign-off's placement and frozen checks (run 25a)
   for new cells, and fill is not among the frozen exceptions.               back before routing. The frozen placement counts no fill, and the
                                                                             plan says so.
== ================================================================ ======== ================================================================== ==================================================================

The cases below of the release 1.2 review were worked through and hold.

========================================================================== ==========================================================
Case                                                                       Covered by
========================================================================== ==========================================================
A CAPTURE_DELAY write and then CAPTURE: D and the command's toggle change  the bench's ``delay_write`` run (D = 154)
at one ``hclk`` edge, and the lag register loads two or more ``clk``
edges later
A CAPTURE_DELAY write while the completion crosses back gets ERROR, since  the bench's ``delay_write`` run
CAPTURE_BUSY is still 1
The ADC counter trails the code counter by exactly D; at D = 0 every       the bench on the patched RTL and the ECO's netlist, the
write falls on release 1.1's edges                                         locked capture test unchanged
Register widths: 8 bits of lag cover 0 to 255; the 9-bit ADC counter       equivalence with the patched synthesis (run 25a)
holds -32 and 256 apart; 27 new flip-flops, 17 on chain 17 and 10 on
chain 16
A new flip-flop is inserted into a chain and never ends it, so no chain    the own scan check: chains 16 and 17 of 203 and 2,403
ends on a synchroniser's first stage                                       flip-flops flushed
The new cells fit the logic band between the SRAMs and tile 0, where the   sign-off's placement check on the ECO top
old cells take about a quarter of the area
========================================================================== ==========================================================

Release 2.0 review
------------------

The budgets of release 2.0 at 833.3 ps were reviewed against the requirements
and the changed sections of the specification, with concrete cases worked on
release 1.2's routed databases timed at the new period.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
42 The synthesis constraints zero the delay of ctrl_in as a flop-   medium   The synthesis constraints keep the control inputs' budgets, like   sign-off's slack check on the tile and the flat timing check's
   to-pin port, but the swap strobe ctrl_in[1] feeds the countdown           the load bus and the strap. The specification names both hops that coef and ctrl hops (run 30)
   and the enable of the active set's clock gate, about 130 ps               feed logic, with 267 ps to a register and 130 ps to the clock
   after the 0.40 of the period; and the specification gave the              gate's enable.
   load bus 280 ps where 267 ps are left to the standby registers
   (release 1.2's tile misses that by 3.7 ps at 833.3 ps).
43 The specification put the power cost of SLVT cells on their      low      Power names internal energy as the cost, with a trial swap of 16%  the tile's power goal in sign-off (run 30)
   input capacitance. The kit's TT views give them 35 to 100% more           of release 1.2's tile to SLVT at about 3% more power.
   internal energy than LVT and only 4 to 5% more input
   capacitance.
44 The top's goal scales the whole of release 1.2's 184.71 mW by    low      None: the goal is release 2.0's stated figure. The measured top    the top's power goal in sign-off (run 30)
   1.2 / 1.125, the macros' fixed 8 mW too, which gives 206.9 mW             power lies far enough below both that the difference decides
   against 206.3 mW with that part held.                                     nothing.
45 The specification said a wrap feedthrough keeps about 7 ps of    low      The text gives about 24 ps and 3 ps, and notes that the row's flat sign-off's slack check on the tile's wrap ports and the flat wrap
   its 27 ps; release 1.2's tile takes 23.5 ps from wrap_in to               wrap has about 250 ps to spare.                                    check (run 30)
   wrap_out at 833.3 ps, and 24.6 ps in the flat row, which leaves
   2.4 to 3.6 ps.
46 The SLVT launch register was said to give about 15 ps; the       low      The stage budget gives 61 ps for the SLVT flip-flop and about 23   none needed (text)
   specification's own figures give 11.5 ps and the kit's SLVT scan          ps of gain.
   flip-flop measures 22.7 ps faster than the LVT one.
47 The statement that timing the flop-to-pin ports in synthesis     low      The specification and the synthesis constraints give 1.5%, from    run 28b's record
   built the datapath about 1% larger named no run.                          run 28b, which the run records hold.
== ================================================================ ======== ================================================================== ==================================================================

The cases below of the release 2.0 review were worked through and hold.

========================================================================== ==========================================================
Case                                                                       Covered by
========================================================================== ==========================================================
The wrap at 833.3 ps at SS, flat over release 1.2's routed row: tile 15's  the flat timing check's wrap paths (run 30)
w1_q[4] to tile 0's w2_q[4] with +253.2 ps, its launch and capture clocks
within 27.3 ps with OCV, against 73 ps budgeted
The hops' setup and hold at SS and FF at 833.3 ps: the history hop holds   the flat timing check's hist, capt, coef and ctrl paths
+15.8 ps at FF with 23.4 ps of skew between neighbours, the capture, load  (run 30)
and control hops more
The worst stage of release 1.2's tile at 833.3 ps: edge 4 (code_q[3] to    the rebuilt tile: sign-off's slack check and the flat
cube_term[11].high_q) has 734.3 ps of logic against 687 ps, and stages 3   timing check's every path (run 30)
to 9 all miss, while the budget's terms measure as stated
SRAM paths at the top with the 10% derate on typical-only views at 833.3   sign-off's slack check on the top (run 30); estimates,
ps: +394.9 ps into the code capture SRAM and +234.7 ps out of the ADC      since the views are typical-only
capture SRAM, the worst
========================================================================== ==========================================================

Release 2.1 review
------------------

The spare plan, the memory wrappers' idle rule and their tests were reviewed
against the requirements of release 2.1, with the wrapper RTL, the spare
stage, the spare check and the memory tests read, and the memory bench run on
release 2.0's RTL and on two wiring mutants of its own.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
48 Both modes hold scan_en constant, so no mode times its edges     medium   The scan enable check frees scan_en in shift with the tester's 0   the scan enable check at SS and FF, and its bad case of a tester
   into the memories' clock gates and enable pins, or into any               to 2.0 ns after either clock and times every path from it. The     9.9 ns late
   scan flip-flop's scan enable. An edge near a clock edge could             interface gives that timing and asks that scan_en first rise with
   cut a macro clock pulse short.                                            the resets low or no transfer in progress.
49 The memory bench sees contents only: a design that gates only    medium   The bad netlists of the memory scan check take release 2.0's       make check-memory-scan-bad (three planted netlists); make
   the enable pins, or only the clock gates, passes all its runs.            wiring for the gates alone and for the enable pins alone, and the  memory-mutants lists the two wiring mutants as left to it
                                                                             check must name each. The bench's limit is written down.
50 Cells outside the top's logic band passed whatever they were,    medium   Outside the band only buffers, taps and ties are counted by kind;  the spare check, and its bad case with a top logic cell a tile
   and the specification's list of them was wrong. Four top logic            every other cell is held to the reach and named. The               pitch east of the band
   inverters lie east of the band's edge.                                    specification lists what lies outside.
51 Only the count and group items of the spare check ever failed    medium   Bad cases for each item: a group deleted at each level, the east   make check-spares-bad (six planted layouts)
   on a bad input; the top's check never failed.                             column moved onto the middle one (reach), a spare input on a
                                                                             functional net, a spare flop's clock on a leaf net.
52 The control register case assumed an active-high reset for its   low      The case uses a NAND2 with reset_n, and the flop holds the bit's   none needed (text)
   NOR2; the slave's resets are active low, which needs a third              complement, so one group still serves it.
   inversion.
53 The spares were said to be of the smallest drive, but the XOR2   low      The specification says the smallest area, which the x2 cells have. none needed (text)
   and XNOR2 are the x2 cells.
54 The integration notes still said every scan flip-flop is on a    low      The notes count the 496 spare flip-flops, tied and off the chains. the scan check, which names them (make checks)
   chain.
55 At a release the extra bench counts for neither coverage nor     low      The record says so; make memory-mutants and the memory scan check  make memory-mutants, make check-memory-scan-bad
   mutants, so the new logic's mutants rest on the project's own             kill the new logic's mutants.
   mutant run.
56 In the memory bench's shift run every read in shift went to      low      The reads in shift alternate banks and halves.                     make memory-test
   bank 1's upper half.
== ================================================================ ======== ================================================================== ==================================================================

The cases below of the release 2.1 review were worked through and hold.

========================================================================== ==========================================================
Case                                                                       Covered by
========================================================================== ==========================================================
Each port's enable is its register, its reset and not scan_en; the one     the memory bench and the memory scan check (make memory-test,
signal drives the macro's enable pin and the gate's enable, the gates'     make checks)
test enables stay tied, and addresses, masks and write data keep their
direct paths
Each port's reset is in its own clock domain, so the change adds no        sign-off's crossings check on the top
crossing
A bank write lands only if hresetn is still high at the edge that takes    the memory bench's resets run
it, one edge earlier than in release 2.0, as the interface states
The netlist test fills every word, shifts the longest chain plus 64        make check-memory-scan
cycles, asserts the resets with scan_en high and reads every word back
over AHB
Spare numbers agree across the specification, the stage's settings, the    the spare check (make checks)
scan check and the spare check: 30 and 16 groups, 496 spare flip-flops
One tie net of each polarity a group lets a metal change free any input    the spare check's wiring items
by cutting its own branch
========================================================================== ==========================================================

Release 2.2 review
------------------

The capture strobe rule, the metal-only change and its bench tests were read
against the requirements in a review that had no part in the work. It found
the stated edges and the gate-level change right, and the rows below are its
other findings.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
57 The specification said the nine nets are routed on M2 to M5,     low      The specification says the guides are on M2 to M5 and the router   sign-off's frozen check, which keeps V6 and every layer above
   while the router put one of them on M6.                                   used M1 to M6, and why the frozen layers start at V6.
58 The table of requests that meet had no row for a strobe during   medium   A row for the strobe in a capture, and the LOAD and CAPTURE row    bench run ``capture_strobes`` (a load, then a capture with strobes
   a capture, and said a load and a capture share nothing.                   says the loaded set waits for the first strobe after the capture.  inside it)
59 Neither document said that a reset ending a capture ends the     low      The interface says a reset that stops a capture lowers the enable  bench run ``capture_strobes`` (the compute reset in a capture)
   drop window, for ``hresetn`` as well as ``rst_n``.                        and strobes are judged by the other rules from then on.
60 The spare reach of 20 um is not met for the NAND2 and the AO22   medium   The specification states it with the spare check's figures: 162    the spare check with the change's list (make eco-checks), which
   after the change, and only the count of lost cells was written.           and 220 cells beyond 20 um, worst 24.8 and 25.1 um. Release 2.3    reports the reach left for each type; in release 2.3 the spare
                                                                             places every spare again, all unused.                              check on run 40's top (worst 18.3 um)
61 The queries took the capture enable register's output without    medium   The register must drive the net from QN, accept's cone is          sign-off's equiv and rtl checks on the final netlist, and the
   checking it is QN, never checked accept's polarity, and did not           evaluated through the Liberty functions for a strobe and for none, query's own stop (its complement was seen to fail the evaluation)
   check the AO22's second inputs for the high tie.                          and the AO22's A2 and B2 must be on the tie-high net.
62 The spare check let a used spare's other inputs sit anywhere,    low      A used spare's inputs outside the change must stay on their tie,   make check-spares-bad with the change's list (three planted
   and only a spare left off the list was a planted fault.                   and a second bad case lists an unused spare and a stranger.        lists)
63 The strobe edges were not tested at D = 255, where the enable    medium   The edge test runs D = 0, 3 and 255.                               bench run ``capture_strobes``
   falls as the code counter wraps.
64 No test shows back-to-back captures holding off a swap, which    low      ``tests/bench/capture_series_tb.sv`` runs three series of captures ``make capture-series-test`` (9 captures, 36 strobes dropped, 4
   the integration notes tell firmware.                                      back to back with strobes in every drop window and one on a gap's  accepted), which fails on release 2.1's accept term and on a drop
                                                                             first or last edge, and compares every vector with its set         window opened one edge early (``make capture-series-bad``)
65 The integration notes let firmware read CAPTURE_BUSY as the      low      The notes say the drop window is shorter than CAPTURE_BUSY at      none needed (text)
   drop window.                                                              both ends.
66 The edge at which the enable rises varies by a synchroniser      low      The multi-device notes say so and ask that captures end well       none needed (text)
   cycle against the CAPTURE write, which firmware pairing two               before the swap strobe.
   channels must know.
67 The bench takes edge e from code word 0, so it checks the drop   low      none; the specification derives e from the synchroniser            open: the bench checks the window against the code window only
   window against the code window but not the interface's "one               (Swap control, edge cases)
   edge after the command reaches the clk side".
== ================================================================ ======== ================================================================== ==================================================================

The cases below of the release 2.2 review were worked through and hold.

========================================================================== ==========================================================
Case                                                                       Covered by
========================================================================== ==========================================================
The enable rises at e and falls at e + 289 + D, accept sees its value      bench run ``capture_strobes`` at both sides of each edge
after edge f, so strobes at e to e + 288 + D are dropped
No swap lands in the code window (e + 16 to e + 271)                       the specification's proof; the bench compares every
                                                                           vector of the window with the model under one set
The capture enable register's QN is NOT capture_enable, so the NAND2 of    sign-off's equiv and rtl checks on the final netlist
accept and QN drives the complement of the new accept
A command that arrives while the enable is high waits, which CAPTURE_BUSY  the existing capture runs
makes unreachable from the bus, so the capture engine needs no change
========================================================================== ==========================================================

Release 2.3 review
------------------

The chain-end rule, the RTL change and the capture series bench were read
against the requirements in a review that had no part in the work. It ran the
capture series bench with two mutants, a bench that probes the RTL for
unknowns after reset, and the reset bench on the final netlists with planted
faults, and ran no layout or sign-off. The rows below are its findings.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
68 The stitch took as a chain's end any flop whose data input is    medium   A cleared flop stays a candidate only if every start point one     the place stage's list of chain ends (make signoff run 40), and
   constant in reset, and such a flop can load unknown data after            level behind its data input is an input port, a reset synchroniser the reset and scan end checks on the final netlists
   it: chain 17 ended in the code capture's write data, known only           stage or another cleared flop. The fill stays, and the test looks
   because the deskew is filled in the tile reset.                           one level back only.
69 The reset bench shifts eight clk edges, one or two hclk edges,   medium   The scan end check samples every output over eight shift edges of  make check-scan-ends; make check-scan-ends-bad plants six flops
   so chain 16 was checked at its last two positions only.                   its own chain's clock, hclk for chain 16.                          without reset at positions 3 to 8 of chain 16
70 The reset bench never samples position 0, the last flop, which   low      The scan end check samples every output before the first shift     make check-scan-ends-bad plants one flop without reset at position
   drives scan_out before the first shift edge.                              edge too.                                                          0 of chain 17
71 The stitch found a synchroniser's first stage only through       medium   A first stage is a flop with a register of the other clock         the place stage's list of chain ends (run 40) and sign-off's
   single-input cells, so the reset crossing's first stage                   anywhere behind its data input, through any logic, the reset       crossings check
   (u_compute_reset_seen) stood at position 2 of chain 16 unseen.            bypass included. None is a chain's last flop.
72 The interface and the integration notes said every scan_out bit  medium   They say which bits are known (before the first shift edge and at  none needed (text)
   is known at the first unload after reset, while only the chains'          the first eight) and that a pattern set keeps its masks on the
   last nine positions are.                                                  rest.
73 The condition on code_in gave no time, and the 35 cycles named   low      The texts ask for known inputs from the start of the reset, and    none needed (text)
   were the top's hold, not the last tile's.                                 give 51 cycles for tile 15 and p + 1 cycles more for tile p.
74 The tile's stitch orders chains by location alone, so its chain  low      The specification states the tile's rule with its condition on     the reset and scan end checks on the final tile netlist; no check
   ends are known only because every chained tile register is known          code_in. The tile is release 2.1's and its stitch is unchanged.    on the tile's stitch itself (open)
   after the tile reset.
75 The top's capture enable into tile 0 passes an OR gate, so that  low      Budgets names the exception, a path inside the top that the top's  top sign-off, slack (run 40)
   hop is no longer flop to flop, and the flat timing check's ctrl           sign-off times.
   group covers tiles 1 to 15 only.
76 The capture series bench never put a strobe on a gap's last      low      A third series puts an accepted strobe at the next capture's e -   make capture-series-test and make capture-series-bad (both copies
   edge, and a drop window opened one edge early passed it.                  1, and the early window is a second broken copy.                   fail)
77 The integration notes spoke of captures without a gap, which     low      The notes give the gap from the fall edge to the edge before the   make capture-series-test, which prints every gap
   never happen, and did not say which edges the gap holds.                  next rise, with the 18 and 24 edges that the bench measured.
78 The Scan section's count of nine was hard to follow, and it      low      The section is reworded.                                           none needed (text)
   called the deskew a register kept shut out of reset, which the
   fill changed.
79 The interface said scan_out[1] and scan_out[2] were unknown for  low      The interface says at some of the first eight shift edges.         none needed (text)
   all of the first eight edges in releases 2.1 and 2.2, while they
   were at some.
== ================================================================ ======== ================================================================== ==================================================================

The cases below of the release 2.3 review were worked through and hold.

========================================================================== ==========================================================
Case                                                                       Covered by
========================================================================== ==========================================================
Nine is the right count for the clk chains: the last flop before the       the reset and scan end checks
first shift edge and eight more at edges 1 to 8
The deskew and every tile's capture feedthrough are known about 31 edges   the review's RTL probe with 20, 12 and 4 ns resets and with
after the tile reset starts, within a hold of at least 33 cycles           ``test_mode`` high throughout
With release 2.2's top RTL and the final tile netlist the reset bench      the reset check on the final netlists
fails on ``scan_out[2:1]``, and with release 2.3's it passes
No function changes outside reset and scan: tiles ignore load words        the bench on the new RTL, sign-off's equiv and rtl checks
without valid, capture SRAM writes still need the capture enable, and
swap control and the read server still take the enable alone
No capture command can start in the tile hold, since the slave refuses     read in the RTL only; no bench run sends CAPTURE in the hold
CAPTURE until the compute side is seen ready
========================================================================== ==========================================================

Release 3.0 review
------------------

The plan, the interface change, the reference model and the derivative's
bench were read against the requirements in a review that had no part in the
work. It ran after the derivative's development layouts (runs 42 and 43, whose
floorplan it also read) and before the layout that ``make signoff`` run 44
built and signed off. It ran the bench on copies of the RTL with planted
changes, with the simulator only. The bench was still being written and was
read as it stood then. The rows below are
its findings, and row 92 the bench's own list of what it left out.

== ================================================================ ======== ================================================================== ==================================================================
#  Failing case                                                     Severity Fix                                                                Covered by
== ================================================================ ======== ================================================================== ==================================================================
80 The derivative's workload was the base's loads and swaps with no high     The workload run of the derivative's bench adds one 512-word       the derivative's sign-off power and goals checks (make signoff run
   capture, so its power counted only the static 2 mW of each added          capture after the base's traffic. The specification's Power        44)
   SRAM and none of the second pair's writes, while the budget is            section states the workload and the 210.9 mW budget.
   for the base's traffic with its capture at 512 cycles.
81 No bench checked that the derivative at depth 256 is the base    medium   A lock-step bench drives dpd_top and dpd_top_c512 with the same    make lockstep-test, and make lockstep-bad with the extra register
   cycle for cycle: one register more on the capture command delays          traffic at depth 256 and compares every output port in every       planted in the derivative alone (CI)
   the enable, both windows, the drop window and completion by one           cycle, with ID bit 15 masked.
   edge, and every bench passed, since each finds the capture's
   start from the design.
82 The integration notes gave the base's figures as true for both   medium   The notes say their figures are the base's, that chain lengths and none needed (text); the derivative's scan check and hand-off check
   products, while chains 16 and 17, the M9 straps and the origin            the straps come from the derivative's own runs, and that the       figures in the run record of release 3.0
   differ in the derivative.                                                 origin lies 40.608 um further west with the tiles in place.
83 The specification described the derivative only in Long capture: medium   Opening, Memories, Floorplan (outline, placement and its reasons), make TOP=dpd_top_c512 top-check (CI); the goals check of the
   four SRAMs and 256 cycles in its opening and Memories, no                 Clocks (the trunk tap), Power and Releases cover the derivative.   derivative's sign-off
   outline, clock tap, power budget or release entry.                        The floorplan check keeps 4.75 to 5.25:1, which the derivative
                                                                             meets at 5.24:1, while the lock's note for its area goal (about
                                                                             794 x 148.5 um, 5.3:1) would fall outside it.
84 Firmware that reads ID bits 15:8 as the version sees 0x83 on the medium   The interface and the notes say so and tell firmware to take the   none needed (text); the derivative bench's ahb run checks the
   derivative, and the texts warned only against comparing the               version from bits 14:8.                                            whole ID
   whole of ID.
85 The interface said everything held for both products, while      low      Everything outside Long capture is stated for captures of 256      none needed (text)
   Capture, Frame strobe and swap and Requests that meet give the            words, Long capture gives the rules in N, and the cycle-for-cycle
   numbers of a 256-word capture, and at depth 256 the derivative            claim excepts ID bit 15 and the new addresses.
   is not the base at every port (ID bit 15).
86 The edge at which a reset stops a capture is given only as the   low      The interface gives the stop edge exactly (Resets): s = r + 2 for  make long-capture-test (reset_edge), in make test and CI; make
   few cycles of the synchronisers; a fabric reset delayed by 8 clk          rst_n, s = k + 2 for hresetn, k being the first clk edge after     long-capture-bad with either reset one clk edge late or either
   edges passed the derivative bench (24-word band) and the memory           hclk edge h + 1, and c = s - n0 - 18 words kept. A long-capture    pair's enable not gated by its reset. A clk edge that nearly
   bench, which sweeps rst_n only.                                           bench cuts eight captures at N = 512 and 256 and reads every       coincides with hclk edge h + 1 is not exercised.
                                                                             boundary word whole.
87 The derivative bench's new tests ran with hclk at 1 GHz and 2    low      Every run of the derivative's bench clocks hclk at 250 MHz (22 s   make c512-bench and make c512-bench-bad (12 faults still refused);
   GHz, outside the 250 MHz of the interface, and 2 GHz is faster            in the simulator), and the long-capture bench runs at 250 MHz      the derivative's sign-off bench, coverage and mutants; make long-
   than clk.                                                                 only.                                                              capture-test
88 The strobe tests pass a drop window that opens as late as e +    low      strobe_edges runs back-to-back pairs at N = 512 and 256 with       make long-capture-test; make long-capture-bad (window late, opened
   20, and no strobe follows a reset that ends a 512-word capture            strobes at e - 1 taken, e dropped, F - 1 dropped, F and F + 20     at e - 1, closed at F - 1, enable kept through either reset). The
   or falls between back-to-back captures.                                   taken; reset_strobes strobes a 512-word capture that rst_n ends,   gap between the pairs is 40 clk edges, not the shortest possible.
                                                                             and hresetn cuts at s - 1, s and s + 16.
89 That only one SRAM of a pair is enabled in a cycle is seen only  low      The long-capture bench watches the four capture SRAMs' enables in  make long-capture-test (pair_reads); make long-capture-bad (second
   in shift and reset; a design that enables both on reads passes            every cycle, and pair_reads reads each half of both captures; the  code SRAM or first ADC SRAM enabled on every read)
   every bench.                                                              interface says one SRAM of a pair is enabled on reads as on
                                                                             writes.
90 The reference model gave no image of words 256 to 511 after a    low      The model gives a pair's image after a short, long or cut capture  python3 model/dpd_model.py --self-test
   short capture or of a cut capture, and took out-of-range parts            and refuses parts out of range. The bench keeps its own copy of
   of an ADC word.                                                           the rule.
91 Nothing about the derivative was recorded.                       low      The run record of release 3.0, these rows and the README.          the run record of release 3.0
92 The derivative bench runs shortened versions of some base tests: low      The locked bench covers these on the base, which the derivative    the locked bench on the base; open on the derivative itself
   fewer reset points in reset_sweep, no sweep of strobes around             equals at depth 256 (row 81).
   the capture's edges, wider strides in capture reads, and bank
   reads checked for six or more wait states, not six to eight.
== ================================================================ ======== ================================================================== ==================================================================


Release 3.1 review
------------------

The plan of the 7:1 product (tile outline and lanes, west end, clock trunk,
wrap and power grid) was read against the requirements and the budgets in a
review that had no part in the work. It ran after the first trial layouts of
both 7:1 levels, whose logs, path reports and congestion reports it also read,
and before the layouts that ``make signoff`` run 48 built and signed off. It
ran no flow, sign-off or simulator. The rows below are its findings.

=== ================================================================ ======== ================================================================== ==================================================================
#   Failing case                                                     Severity Fix                                                                Covered by
=== ================================================================ ======== ================================================================== ==================================================================
93  The register tree hung on the trunk where it passes the westmost high     The register tree keeps the base's first-level tap with no delay   the 7:1 top's sign-off slack and clock checks in make signoff run
    first-level node, as in dpd_top_c512, although the 7:1 top has            buffer; its registers arrive 7 ps (SS) and 11 ps (FF) after the    47; the tree stage's log line of the registers' place
    the base's 2,405 registers. The tree stage left the registers             tiles'. The hold repair at the top keeps a 3 ps margin, which left
    107 ps ahead of the tiles' at FF and stopped at its cap of four           7.5% in hold buffers (8.4% at 5 ps), and 7.84% with the repair of
    delay buffers 46 ps short of its aim without an error. Routed,            the scan_en tree (run 48). Trunk taps from the node to the middle
    the registers led at FF and lagged at SS, and the scan and code           were tried and left (specification, Clocks; run record of release
    inputs into tile 0 carried hold cells; sign-off then read                 3.1). The tree stage now stops with an error when its delay
    scan_in[2] into tile 0 5 ps short of setup. The plan's 8.4% of            buffers run out short of the aim. The text names the first-level
    hold buffers on the first-level tap came from a 7:1 trial that            trial.
    the text did not name.
94  The trunk was described as 438 um long to the middle and the     medium   Floorplan and Clocks give the trunk to x = 485 um in three stages, the top's sign-off insertion and skew checks, the flat timing
    tree as spanning 788 um (657 um in the base), with one stage              first-level branches of 197 um, and the routed tile pins at 320 to check (run 48)
    more to the tile pins; the script builds the same three stages            327 ps at SS (7 ps of spread), against 330 ps and 20 ps.
    to x = 485 um, the mean of the tile pins, and the leaves span
    739 um. No insertion or spread was given against the top tree's
    330 ps and 20 ps.
95  The 7:1 tile was built and signed off with wrap_out at 444.0 ps  medium   Budgets gives the 7:1 split: 16 feedthroughs of 29 ps, within the  the 7:1 tile's sign-off slack on wrap_out; the flat timing check's
    (29 ps inside), which Budgets did not derive; Budgets still gave          30 ps a tile may take, and a row margin of 11.5 ps. Sign-off read  wrap paths
    only the 5:1 split.                                                       the 45.36 um feedthrough at 27.2 ps, 0.2 ps over the base's 27 ps.
96  With the ADC capture at y = 0, its wires, bank 0's and those of  medium   The ADC capture stands level with the code capture's south edge (y the congestion reports and west-end pictures in the run record of
    the west pins below 34 um could reach the logic band only over            = 38.88 um), so its wires cross the code capture, over which only  release 3.1; the top's sign-off routing and drc checks (run 48)
    bank 1, where global routing reported 15 to 19 congested spots            west pins run; one congested spot is left, in the logic band. The
    after the tree. The plan's data-flow reason was wrong: the                text gives the right reasons and bank 0's facing. The west pins
    observation pins are registered in the logic band, so the ADC             keep the base's order and even spacing.
    capture's inputs come from there.
97  The specification's stacking rule put a memory that fits under   low      Floorplan states the west-column case once, and the 7:1 band of    make TOP=dpd_top_s7 top-check and top-check-bad (CI)
    no stack in a stack to the east, while the 7:1 layout puts the            6.65 to 7.35.
    ADC capture in a west column, and the floorplan check's 7:1 band
    was not stated.
98  The 7:1 outline was derived again on every build, so a later     medium   From release 3.1 the 7:1 tile's outline of 840 sites by 400 rows   the tile floorplan's fit check; make handoff-check against
    change of cell area could move the rule to 832 or 848 sites and           is held, and the floorplan stops if the cells need more than 58%   doc/pin_order_s7.csv; open for a 7:1 LEF pin reference in a later
    shift the second chip's pins.                                             of it. The 7:1 pin order is committed and compared by the hand-off release
                                                                              check. The 7:1 LEF pins are not yet a reference of their own, as
                                                                              the base's release 1.2 pins are.
99  The integration notes told the second chip's owners nothing of   medium   The integration notes' Changes in release 3.1 give these from the  none needed (text); make handoff-check on the pin order file and
    the 7:1 product: outline, origin, tile origins, pin order file,           final layout, and the reference-register table is corrected for    tile origins
    west pin heights, feed points, insertion and reference                    every level.
    registers.
100 Two products' hand-off views hold cells of the same names at     low      Hand-off files and folders take the level's name, the manifest     make handoff-check compares each level's LEF with its own
    different sizes (dpd_top, dpd_tile), and a library holding both           says that the cells keep the modules' names, and the notes warn    reference (release 1.2's pins for the base, the 7:1 pitch and
    would clash without a report.                                             against one library for both products.                             offsets for dpd_top_s7); no planted swap of two LEFs
101 The tile constraints fall back to 446.0 ps when WRAP_OUT_MAX is  low      tile-early runs the level's own configuration; the hand-off writes make handoff-check-bad (wrap_out[3] planted at 446.0 in the 7:1
    unset, the tile's early sign-off named the base's configuration           each tile's constraints with its level's value and checks all 28   tile's SDC); CI's s7_tile_early step
    for the 7:1 tile, and the 7:1 top's synthesis hint pointed at             wrap_out ports; the hint names make TOP=dpd_top tile-views.
    the wrong command.
102 W1 and W2 stand mid-way along the 45.36 um lanes, 22.7 um in,    low      Not changed. The buffer choice now aims setup and hold equal,      the 7:1 tile's sign-off slack (run 48); open
    while a history input needs about 20 um of wire for hold; the             which gave a worst lane hold of 1.3 ps and setup of 1.9 ps at
    lanes' window is the tile's tightest.                                     sign-off on the trial; registers at 20 um were not tried.
=== ================================================================ ======== ================================================================== ==================================================================
