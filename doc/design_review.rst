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
