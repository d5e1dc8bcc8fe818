Ibarra-DPD specification
========================

Ibarra-DPD predistorts one channel of the 18 GS/s DAC. It is a strip of 16
identical hardened tiles (``dpd_tile``), one for each of the 16 phases that the
DAC takes in every compute cycle, with the control logic and four SRAMs at the
west end (``dpd_top``). Each tile computes a truncated Volterra kernel of memory
depth three over its own code and the codes of the two preceding phases, so
every compute cycle produces 16 corrected codes with no stall. Coefficients are
written by firmware over AHB-Lite into two coefficient banks, loaded into the
standby set of every tile and made active at a frame strobe. A capture engine
records 256 cycles of input codes and observation ADC samples for the block RLS
that runs in firmware. The same RTL also builds ``dpd_top_c512``, which records
512 cycles in six SRAMs (see Long capture) and is otherwise the same block.

This document is the specification. The ports and registers as seen from
outside are given in *Ibarra-DPD interface*, the review findings in
*Ibarra-DPD design review*, and what chip integration needs in *Ibarra-DPD
integration notes*.

Levels, clocks and modes
------------------------

============== ============ ==================================================
Item           Name         Notes
============== ============ ==================================================
top level      ``dpd_top``  one instance per channel, two on the die
tile level     ``dpd_tile`` hardened once, placed 16 times, all in R0
compute clock  ``clk``      1.2 GHz (833.3 ps) at SS, 0.63 V, 100 C
fabric clock   ``hclk``     250 MHz (4.0 ns), asynchronous to ``clk``
compute reset  ``rst_n``    active low, see Resets
fabric reset   ``hresetn``  active low, see Resets
modes          ``func``     both clocks at their functional periods
\              ``shift``    scan shift, both clock ports at 100 MHz
============== ============ ==================================================

The tile has only ``clk``, and every register of the tile is in the ``clk``
domain. All crossings between ``clk`` and ``hclk`` are in the top.

Kernel
------

Let x0 be the tile's own 14-bit two's-complement code, x1 the code of the
preceding phase and x2 the one before that. Phase 0 takes the codes of phases
15 and 14 of the previous compute cycle as x1 and x2, and phase 1 takes phase 0
of the same cycle and phase 15 of the previous one. The 10 MSBs of each code,
m0, m1 and m2, are the code shifted right arithmetically by four
(``m = x >>> 4``, range -512 to 511).

The nonlinear products n_k are taken in this fixed order, and the parameter
``NUM_NONLINEAR`` (K) of ``dpd_tile`` selects the first K of them:

=== ============ ======== === ============ ========
k   Product      Class    k   Product      Class
=== ============ ======== === ============ ========
1   m0·m0        square   7   m0·m0·m0     cube
2   m1·m1        square   8   m1·m1·m1     cube
3   m2·m2        square   9   m2·m2·m2     cube
4   m0·m1        square   10  m0·m0·m1     cube
5   m0·m2        square   11  m0·m1·m1     cube
6   m1·m2        square
=== ============ ======== === ============ ========

K may be 6 to 11. Twelve is out of range because three sets at K = 12 need
8,640 bits and a coefficient bank holds 8,192. The design is built with K = 11,
the default of the parameter, which is never overridden at instantiation.

Every coefficient is a 12-bit two's-complement integer. The coefficients of one
set are numbered by term: terms 0 to 2 are the linear coefficients c1, c2 and c3
of x0, x1 and x2, and term 3 + k - 1 is d_k, the coefficient of n_k. Each class
has its own binary point, chosen so that one coefficient LSB has the same
meaning for every code:

=========== ================= ======================= ===========================
Class       Coefficient value Term in output LSBs     Weight into the sum S
=========== ================= ======================= ===========================
linear      c / 2^10          c·x / 2^10              c·x·2^15
square      d / 2^11          d·n / 2^16              d·n·2^9
cube        d / 2^11          d·n / 2^25              d·n
=========== ================= ======================= ===========================

A linear coefficient of 1024 is a gain of exactly one. A square or cube
coefficient of d scales the normalised term (code / 8192)^2 or ^3 by d / 2^11,
up to 1.0 of full scale. The sum

    S = 2^15·(c1·x0 + c2·x1 + c3·x2) + 2^9·Σ(square terms d_k·n_k) + Σ(cube terms d_k·n_k)

is formed without truncation. Every product keeps all its bits (a square is 20
bits, a cube 28, a linear term 26, a weighted square 32, a weighted cube 40),
and S fits in 44 bits for every K up to 11. The output is

    y = saturate( (S + 2^24 - sign(S)) >>> 25 )

where sign(S) is 1 for a negative S and 0 otherwise. This rounds S / 2^25 to
the nearest integer with ties away from zero. Saturation clips the result to
-8192 and 8191. With c1 = 1024 and every other coefficient zero, y = x0 exactly.

The Python reference model in ``model/dpd_model.py`` implements this definition
bit-exactly for any K from 6 to 11, and the testbench checks every code of
every phase against it.

Tile
----

Ports
~~~~~

================ ===== ====== ==========================================================
Port             Width Edge   Use
================ ===== ====== ==========================================================
``clk``          1     north  compute clock from the top's tree
``code_in``      14    north  this phase's code, from the die's north pins
``tile_index``   4     north  strap, tied at the top to the phase number
``code_out``     14    south  corrected code, to the die's south pins
``hist_in``      28    west   {x of phase p-2, x of phase p-1} from the west neighbour
``hist_out``     28    east   {W1 register, input register} to the east neighbour
``wrap_in``      28    east   wrap lanes from the east, combinational
``wrap_out``     28    west   wrap lanes to the west, buffered copy of ``wrap_in``
``capt_in``      210   east   capture bus from the east neighbour
``capt_out``     224   west   {``capt_in`` registered, own code registered}
``coef_in``      21    west   load bus {valid, tile[3:0], term[3:0], value[11:0]}
``coef_out``     21    east   ``coef_in`` registered
``ctrl_in``      3     west   {capture enable, swap strobe, reset}, bit 0 the reset
``ctrl_out``     3     east   ``ctrl_in`` registered
``scan_in``      16    west   scan chains, from the west neighbour or the top
``scan_out``     16    east   scan chains, to the east neighbour
``scan_en_in``   1     west   scan enable
``scan_en_out``  1     east   buffered copy of ``scan_en_in``
================ ===== ====== ==========================================================

Every east-edge pin lies at the same y as its partner on the west edge
(``hist_out[i]`` with ``hist_in[i]``, ``wrap_in[i]`` with ``wrap_out[i]``,
``capt_in[i]`` with ``capt_out[i]``, ``coef_out[i]`` with ``coef_in[i]``,
``ctrl_out[i]`` with ``ctrl_in[i]``, ``scan_out[i]`` with ``scan_in[i]``,
``scan_en_out`` with ``scan_en_in``), so that every net that crosses a channel
is a straight horizontal wire as long as the channel is wide.
``capt_out[223:210]`` has no partner: only tile 0 drives it, into the top.

Every east-west signal is registered at every tile boundary, flop to flop with
no logic between, except the wrap lanes and the scan enable, which are buffered
feedthroughs. In the RTL ``scan_out`` is tied low and the chains are stitched in
the layout.

Alignment and the wrap
~~~~~~~~~~~~~~~~~~~~~~

Register numbers below count clock edges after the input register of the same
vector: the input register samples ``code_in`` at edge 0. The tile holds

- the input register (edge 0), which drives ``hist_out[13:0]`` and the capture
  insert;
- W1 (edge 1), which samples ``hist_in[13:0]`` and drives ``hist_out[27:14]``;
- W2 (edge 2), which samples ``hist_in[27:14]``.

The own code is delayed by two registers and W1 by one, so that x0, x1 and x2 of
one vector are aligned at edge 2.

Phases 0 and 1 need codes of the previous cycle. Tile 15's ``hist_out`` is
looped at the east end into its own ``wrap_in``, runs west through all 16 tiles
on the wrap lanes, and is looped at the west end from tile 0's ``wrap_out`` into
tile 0's ``hist_in``. In tile 0, W1 therefore samples phase 15 and W2 phase 14
of the same vector, and in tile 1 W2 samples, through tile 0's W1, phase 15 of
the same vector. Each of these three operands takes one more register (W1 and W2
in tile 0, W2 in tile 1), selected by a multiplexer that ``tile_index`` sets,
so that these tiles use the codes of the previous vector. The tiles stay
identical. The wrap's launch registers (input register and W1 of tile 15) and
capture registers (W1 and W2 of tile 0, W2 of tile 1) are SLVT, as are the 28
repeater chains of the wrap lanes.

Pipeline
~~~~~~~~

The latency is counted from pin to pin and is 12 cycles, the specification's
maximum. The input register samples ``code_in`` at edge 0, and the output
register drives ``code_out`` from edge 11. A code that is on the input pins in
the cycle before edge 0 is therefore on the output pins in the cycle after edge
11, which is 12 cycles later, and all 16 phases of one vector leave together.
The tile has no reset on its datapath registers, so ``code_out`` is undefined
for the first 12 cycles after power-up and holds a defined value from then on,
whatever the reset does.

=========== ================================================================
Edge        Register contents
=========== ================================================================
0           input register
1 to 2      W1, W2, alignment delays and the wrap registers
3 to 5      product generator: squares for the cubes at edge 3, the cubes, and
            the operand squares and cross products, both at edge 5
6 to 8      coefficient multiply, partial sums kept in split form
9 to 10     sum tree and final carry-propagate adder (S)
11          output register, after round and saturate
=========== ================================================================

The squares that the cubes need are registered at edge 3. The squares and
cross products that are operands of their own are formed at edge 5 from the
codes of edge 4, rather than at edge 3 and carried through two more
registers, since a delayed 14-bit code is cheaper to clock than a 17- to
20-bit product (171 fewer flip-flops a tile, see Power).

The boundaries between edges 3 and 10 belong to the implementation, with two
rules: the active coefficient registers are read by exactly one stage, the
logic that registers at edge 6, and no register after edge 5 depends on a
coefficient except through that stage. A swap therefore never splits a vector
between two sets.

Coefficient registers and the swap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile holds an active set and a standby set of 3 + K coefficients of 12
bits. Each set has its own clock gate.

The load bus writes the standby set. A load word {valid, tile, term, value}
with valid set and ``tile`` equal to ``tile_index`` writes ``value`` into
standby coefficient ``term`` at the edge that registers it into the tile's
``coef_out`` register. A term of 3 + K or more is ignored.

The swap strobe (``ctrl[1]``) travels east through the ``ctrl`` registers. The
top's ``ctrl`` register issues it at edge s, tile p's ``ctrl_out`` register
holds it after edge s + p + 1, and tile p then counts 15 - p further edges, so
that every tile copies its standby set into its active set at edge s + 16. A
vector whose input register is loaded at edge n reads the active set at edge
n + 6, so the first vector computed with the new set is the one with
n + 5 >= s + 16, that is n = s + 11, in every phase. The copy leaves the standby
set unchanged.

The tile reset (``ctrl[0]``) is synchronous. While a tile's ``ctrl_out[0]`` is
set, the tile sets both coefficient sets to the unity set (c1 = 1024, every
other coefficient zero), ignores load words and stops a swap countdown. The
feedthrough registers (``coef_out``, ``ctrl_out``, capture, history) and the
datapath registers have no reset. After power-up they may hold any value, but
the top drives an idle load bus and control word behind the reset bit, which
travels east at the same speed, so every stale word and strobe has left the
row before any tile leaves reset. The idle load bus is all zeros, and the top
sets the capture enable (``ctrl[2]``) for as long as it holds the tiles'
reset, so that the capture feedthrough loads the input codes then. Both
feedthroughs therefore hold known values when the reset ends, which the ends
of the scan chains need (see Scan). The capture enable to tile 0 is the OR of
the capture engine's enable register and the tile reset register.

Capture insert
~~~~~~~~~~~~~~

``capt_out[13:0]`` is a register that loads the input register's code while
``ctrl_out[2]`` (capture enable) is set and holds otherwise. The other slots,
``capt_out[223:14]``, are a register of ``capt_in`` that loads while the same
enable is set. Both use one clock gate. Slot q of ``capt_in`` is phase p + 1 + q,
so slot p of the bus at the top holds phase p, delayed p + 1 cycles after that
phase's input register.

Top
---

========================= ============================================================ ==================
Unit                      Function                                                     Clock
========================= ============================================================ ==================
AHB-Lite slave            32-bit slave, registers, address decode, error responses     ``hclk``
coefficient banks         two ``fakeregfile_128x64``, written by AHB, read by loader   write ``hclk``, read ``clk``
loader                    reads one set from a bank and drives the load bus            ``clk``
swap control              samples ``frame_strobe``, runs the swap window, issues swaps ``clk``
capture engine            deskews the capture bus, writes both capture SRAMs           ``clk``
read server               AHB reads of ``clk``-side memories and counters              ``clk``
crossings                 toggle handshakes for commands, reads and completions        both
reset and test            reset synchronisers with ``test_mode`` bypass, scan ports    both
tile row                  16 ``dpd_tile`` instances, straps, loops at both row ends    ``clk``
========================= ============================================================ ==================

Memories
~~~~~~~~

Each memory sits behind a wrapper in the RTL. The macros are the kit's, with
Liberty at the typical corner only, so every timing and power figure that rests
on them is an estimate. The register file's shipped models do not match its LEF,
so the project has its own model with the LEF's pins and an honoured write mask.

========================= ====================== ================== ================ ================================================
Memory                    Macro                  Size (um)          Clocks           Contents
========================= ====================== ================== ================ ================================================
coefficient bank 0 and 1  ``fakeregfile_128x64`` 8.36 x 33.6        write ``hclk``,  three coefficient sets
                                                                    read ``clk``
code capture              ``fakeram7_256x256``   33.25 x 84.0       ``clk``          one vector of 16 codes a word
ADC capture               ``fakeram_256x64``     16.72 x 42.0       ``clk``          four samples and the valid bit a word
========================= ====================== ================== ================ ================================================

``dpd_top_c512`` has a second code capture and a second ADC capture of the same
kinds for words 256 to 511, so six macros, and their wrappers are those of the
first pair.

A set holds 16·(3 + K) coefficients, exactly 3·(3 + K) words of 64 bits (42
words at K = 11). Set j of a bank starts at word 3·(3 + K)·j. Within a set, words
3t to 3t + 2 hold term t of all 16 tiles as one 192-bit group, word 3t in bits
63:0, and tile p's coefficient is at bits 12p + 11 to 12p of the group. The
coefficients of tiles 5 and 10 span two words of the bank, and those of tiles
2, 5, 10 and 13 span two 32-bit AHB words.

Every macro input (enables, addresses, masks and write data) is driven by a
wrapper register that has no asynchronous reset and is cleared synchronously.
The enables alone pass one gate after their register, with ``scan_en`` and the
port's synchronised reset (see below).
The reset that clears it, and the reset of every register that feeds it, is
asserted and released synchronously (see Resets), so that a reset that falls
near a clock edge can't write a word that was never addressed.

Each macro clock pin is driven by a clock gate in the wrapper, which opens on
the registered read or write enable of its port, so a macro is clocked only in the
cycles in which it reads or writes. The macro does nothing in the others, and
its read data holds, so the gate changes no value. The macros' Liberty gives
each clock pin about 1.35 pJ an edge, whether or not the macro is enabled, and
the gates remove that in idle cycles (see Power).

A macro port is idle in every cycle in which ``scan_en`` is high, and at every
edge at which the port's synchronised reset is asserted, whatever its wrapper's
registers hold. The wrapper ANDs the registered enable with both conditions,
and that one signal drives the macro's enable pin (``ce_in``, ``wen_in`` or
``ren_in``) and the enable of the port's clock gate. The gates' test enables
stay tied low. In shift the enable pins are therefore low and the gated clocks
stop, so no shift changes a macro's contents and the four macros draw no clock
power. If the resets are asserted before ``scan_en`` falls, the first edges
after a shift, whose registers hold shifted bits, leave the contents unchanged
as well. The addresses, masks and write data keep their direct paths from the
wrapper registers. Each port follows the reset that clears its wrapper
registers. For the write port of a bank that is the fabric reset. For the read
port and both capture memories it is the reset of the loader, capture engine
and read server, which either reset pin asserts (see Resets).

Loader
~~~~~~

A load command names a bank and a set. The loader takes it at edge L
(*Ibarra-DPD interface*, Frame strobe and swap), waits, if a swap window is
running, until it ends, and then sends the set's terms in order 0 to 2 + K. For
each term it reads the three words of the group (three read cycles) and then
sends 16 load words, one a cycle, for tiles 0 to 15. A load at K = 11 therefore
takes 14 x 19 = 266 cycles from its first read to its last word. With no
window running, tile p's word of term t leaves the top at edge
L + 5 + 19t + p, and the last at edge L + 267. The load is running from edge L,
the wait for a window included, until the cycle after its last word leaves the
top. The loader has priority on the bank's read port.

Swap control
~~~~~~~~~~~~

``frame_strobe`` is registered at the pin. Each edge f at which the register
samples a 1 is one strobe. A strobe is accepted when no swap window is running
and no load is running; swap control then issues the swap strobe at edge
s = f + 1 and a swap window runs for the 16 edges s to s + 15. A strobe that is
not accepted is dropped and counted. An accepted strobe at edge f makes the
vector whose codes the input registers sample at edge f + 12 the first computed
with the new set. A strobe held high for several cycles is several strobes: the
first is accepted and the rest fall in its window.

From release 2.2 a strobe is also dropped while a capture runs, that is while
the capture enable is high. The accept term is evaluated in the cycle after
edge f, with the enable's value after that edge. The enable rises at edge e and
falls at edge e + 289 + D (see Capture engine), so strobes sampled at edges e
to e + 288 + D are dropped, and a strobe sampled at edge e - 1 or e + 289 + D
is judged by the other rules alone. A strobe that several rules drop is
counted once.

No swap can therefore take effect inside a capture's code window, which holds
the vectors sampled at edges n0 = e + 16 to n0 + 255 = e + 271:

- The last strobe that can be accepted before the window is sampled at edge
  e - 1 at the latest. Its set is active from the vector sampled at edge
  f + 12 <= e + 11, before n0.
- The first strobe that can be accepted after it is sampled at edge
  e + 289 + D, and its set is active from the vector sampled at edge
  e + 301 + D, after the window's last vector at e + 271.

When D matches the loop (*Ibarra-DPD interface*, Capture), ADC word w answers
code word w, so every ADC word answers a vector of the window and sees the same
set. The edge cases follow from the same two rules:

==================================== ==========================================================
Case                                 Outcome
==================================== ==========================================================
strobe at edge e, where the enable   dropped and counted, since the enable is high after edge e;
rises                                at e - 1 it is accepted (when no window or load runs), and
                                     its set is active from edge e + 11
strobe at edge e + 289 + D, where    accepted (when no window or load runs), since the enable is
the enable falls                     low after that edge; at e + 288 + D it is dropped
strobe accepted in the 16 edges      the command reaches the ``clk`` side at edge e - 1, one edge
before the command arrives           before the enable rises, so f lies in e - 17 to e - 2 and the
                                     set is active from edge f + 12 <= e + 10, before n0. Its
                                     swap window may run into the capture, and a strobe in the
                                     overlap is dropped once
strobe inside a swap window          dropped and counted once, during a capture too
strobe during a load                 dropped and counted once. A load that completes before or
                                     during a capture leaves its set on standby until the first
                                     strobe accepted after the capture
compute reset during a capture       ``rst_n`` clears the enable, the window and both counters and
                                     ends the capture. Strobes are ignored, and not counted, in
                                     reset and in the tile reset hold, and are judged by the
                                     other rules once the hold ends
==================================== ==========================================================

Capture engine
~~~~~~~~~~~~~~

A capture command raises the capture enable (``ctrl[2]`` at the top's ``ctrl``
register) at edge e. The enable reaches tile p's ``ctrl_out`` register after
edge e + p + 1, and its capture registers load from edge e + p + 2 on, so that
the first vector that is complete in every slot is the one whose input
registers sampled ``code_in`` at edge n0 = e + 16. Slot p of that vector reaches
the top after edge n0 + p + 1. The engine delays slot p by 15 - p further
registers (1,680 flip-flops in all), whose clock gate opens while the enable
is set and while the tile reset is held, so that all 16 slots of one vector stand
together after edge n0 + 16, and its write registers take 256 consecutive
vectors, the first at edge n0 + 17 (e + 33), into addresses 0 to 255 of the
code capture SRAM. The ADC capture SRAM's write registers take the pin
registers of ``obs_valid`` and ``obs_data`` D edges later, at edges
n0 + 17 + D to n0 + 272 + D, where D is the capture delay (0 to 255) that the
command carries. The enable falls at edge n0 + 273 + D, one edge after the
last ADC write.

Word w of the code capture therefore holds the vector that was on the
``code_in`` pins in the cycle before edge n0 + w, and word w of the ADC capture
holds the ``obs_valid`` and ``obs_data`` that were on their pins in the cycle
before edge n0 + 16 + D + w. Neither SRAM is cleared before a capture.

The engine keeps two write counters, both loaded with -32 at the command. The
code counter advances at every edge of the capture. The ADC counter first
waits while a lag register, loaded with D at the command, counts down to zero,
and then advances at every edge, so it trails the code counter by exactly D.
Each SRAM is written while the enable is high and its counter lies in 0 to
255, and the capture ends when the ADC counter reaches 256. The code counter is
9 bits wide and reaches at most 256 + 255 by then. At D = 255 it steps from 511
to 0 at the edge where the enable falls, and both counters stand still from
then on, so no second code window is written. With D = 0 the two counters are
equal and every write falls at the edge of release 1.1.

D is CAPTURE_DELAY, an ``hclk`` register of the slave. The slave refuses a
write to it while CAPTURE_BUSY is 1, which is from the cycle that takes the
CAPTURE transfer until the completion has crossed back, and while
COMPUTE_READY is 0. A write in the transfer just before CAPTURE changes it at
the same ``hclk`` edge as the command's toggle. The lag register takes it on
``clk`` in the cycle that takes the synchronised command, at least two ``clk``
edges after that toggle, so the register is stable whenever the lag register
can load it. The constraints bound every path between the two clocks to one
``clk`` period of data path delay, which covers this one.

Read server
~~~~~~~~~~~

AHB reads of the banks' read side, of the capture SRAMs and of the ``clk``-side
counters cross into ``clk`` by a request and acknowledge toggle handshake, with
wait states on the bus. The ``clk`` side takes the request, reads the source in
the first cycle in which its port is free (a bank's port is free in every cycle
in which the loader does not read it), holds the 32-bit result in a register
and returns the acknowledge toggle. The ``hclk`` side then returns the held
word. A read costs 6 to 8 ``hclk`` cycles of wait states when the port is free,
and at most one more while the loader reads the same bank, since the loader
holds the port for three consecutive ``clk`` cycles of every 19.

Long capture
~~~~~~~~~~~~

``dpd_top_c512`` is the same top with 512-word captures, for block RLS on
records twice as long. The RTL is one: the top's parameter ``CAPTURE_DEPTH``
is 256 in ``dpd_top`` and 512 when the define ``DPD_TOP_C512`` names the
module ``dpd_top_c512``. Every part that the larger depth adds sits under a
condition on that parameter, so at 256 the RTL elaborates to the base's
logic, and ``dpd_top`` synthesizes to the same netlist as release 2.3's.

============================ ==================================================================
Part                         ``dpd_top_c512``
============================ ==================================================================
capture memories             a second ``fakeram7_256x256`` and ``fakeram_256x64`` (``high_half``)
                             for words 256 to 511, behind the same wrappers
capture engine               counters of 10 bits, loaded with -32; a depth register taken at the
                             command, like the lag register
AHB slave                    CAPTURE_DEPTH at 0x0024 (bit 9 of the write data), the wider
                             capture decode, and ID bit 15 set
read path                    13 address bits (bus bits 14:2) through the read handshake; the
                             read server selects the SRAM of a pair by the word's bit 8
============================ ==================================================================

Word w of a capture is held at address w mod 256 of the first SRAM of its pair
for w < 256 and of the second for w >= 256. Bit 8 of each write counter picks
the SRAM, so only one SRAM of a pair is enabled in a cycle, and a read enables
only the SRAM that holds the word. Both SRAMs of a pair share the address and
write data nets from the engine, and each wrapper registers them for its own
macro. At depth 256 a counter's bit 8 stops the writes at word 255 in either
product, the capture ends when the ADC counter reaches 256, and every edge is
that of the base. At depth 512 the writes stop when bit 9 is set and the
capture ends when the ADC counter reaches 512. The code counter then reaches at
most 512 + 255, below its wrap at 1,024.

The depth is an ``hclk`` register of the slave that follows the rules of
CAPTURE_DELAY: the slave refuses a write while CAPTURE_BUSY is 1 or
COMPUTE_READY is 0, and the engine's depth register loads it under the
synchronised capture command. It crosses as the delay does (see Crossings).
The drop window of the swap control follows the capture enable, so it lasts
for the whole capture at either depth.

Crossings
~~~~~~~~~

================= ====================== ======================================================
Signal            Direction              Scheme
================= ====================== ======================================================
load command      ``hclk`` to ``clk``    toggle and two-register synchroniser, bank and set held
capture command   ``hclk`` to ``clk``    toggle and two-register synchroniser, capture delay
                                         and depth held
read request      ``hclk`` to ``clk``    toggle, address held until acknowledged
read acknowledge  ``clk`` to ``hclk``    toggle, data held until the next request
load done         ``clk`` to ``hclk``    toggle
capture done      ``clk`` to ``hclk``    toggle
bank write        ``hclk`` to the macro  the bank's own write clock
bank read data    macro to ``clk``       the bank's own read clock
resets            each into the other    two-register synchroniser
================= ====================== ======================================================

The ``hclk`` side keeps the load lock. The cycle that accepts a load command
locks the named bank and set; an AHB write to any word of a locked set gets an
ERROR response, and so does a second load command. The lock is released when the
load-done toggle arrives. A bank read of a locked set is served, with the
loader's priority on the port.

Resets
------

Both resets are synchronised before use, assertion and release alike, and every
register that uses a reset uses it synchronously. The synchronisers are the only
registers that see a raw reset pin, and ``test_mode`` bypasses them, so that the
tester drives each domain's reset from its pin.

========================== =============================================================
Reset                      Clears
========================== =============================================================
``rst_n``                  every ``clk`` register of the top that has a reset, the tiles
                           through ``ctrl[0]``, and the ``clk`` end of every handshake
``hresetn``                every ``hclk`` register, and the ``clk`` end of every
                           handshake with the loader, capture engine and read server
``rst_n`` seen in ``hclk`` the ``hclk`` end of every handshake and the load lock
========================== =============================================================

A fabric reset alone therefore ends a running load or capture: the loader stops
sending words, so some tiles may hold a partly loaded standby set, and the
capture stops writing. A compute reset alone ends them too, and the slave
answers every access to a ``clk``-side resource (bank reads, capture reads,
counters and commands) with ERROR until it has seen the compute side out of
reset. A read that is waiting when the compute reset arrives ends with ERROR.
Bank writes are served in a compute reset, since the write port is on ``hclk``.

The top holds the tiles' reset (``ctrl[0]``) for 32 cycles after its own
synchronised reset falls, so that every tile sees at least 16 reset cycles
after any load word or strobe that was on the row has left it.

Each reset must be held low for at least 12 ns (three ``hclk`` periods) with
both clocks running. That covers the two-register synchroniser of the slower
clock, into which each reset also crosses. The ``clk`` side is out of reset 3
``clk`` cycles after ``rst_n`` rises. The tiles' reset ends at ``clk`` edge
r + 34, where r is the first edge that samples ``rst_n`` high (one edge later
when the synchroniser resolves late), and COMPUTE_READY rises two or three
``hclk`` edges after that.
``hresetn`` releases the slave 3 ``hclk`` cycles after it rises.

Clocks
------

``clk`` enters at the west end. A balanced tree in the north margin drives the
top's registers and the ``clk`` pin of every tile with equal wire length, so
that every tile receives the same insertion delay, and each tile builds its own
tree from that pin. In ``dpd_top`` the register tree hangs on the wire into the
westmost node of the tile tree's first level. In ``dpd_top_c512`` its 2,702
registers need one level of tree more, and on that tap they arrived about
25 ps after the tiles' registers at FF, which hold repair paid for on the
capture bus from tile 0. There it hangs on the trunk where the trunk passes
that node on its way east to the middle of the row, and delay buffers at its
root bring its mean arrival to within 10 ps of the tiles' registers. ``hclk`` is used only in the top region. The clock gates are
the kit's integrated clock gates behind a wrapper, and each takes ``scan_en`` on
its test enable, except the memories' gates (see Memories). The memory clock
gates stand beside their macro's clock pin and hang on the register trees
where the memories' clock buffers did before.

In ``dpd_top_s7`` the trunk runs to x = 485 um, the mean of the tile
pins, and the binary tree's branches are longer than the base's. The register
tree keeps the base's tap, on the wire into the westmost first-level node, and
its registers arrive 7 ps (SS) and 11 ps (FF) after the tiles', against
-6 and +2 ps in the base. The hold repair into the top's registers then keeps
a margin of 3 ps instead of 5 ps, which left 7.5% of the cell area in hold
buffers instead of 8.4%, and 7.84% once the repair on extracted wires also
took the top's ``scan_en`` tree (make signoff run 48). Both modes hold
``scan_en`` by case analysis, so the timer gave that tree no slew, and
sign-off read 333 ps on it against the kit's 320 ps until that repair. Taps on the trunk were tried and left: where the
trunk passes that node the registers led the tiles' by about 100 ps, and
delay cells that took up the lead scale apart from wire between the corners,
so the registers led at FF and lagged at SS; taps further east left them 12 to
64 ps ahead at SS, which moves the port budgets away from the tiles'
registers, or spread the tile pins over more than 20 ps near the middle of the
row (see the run record of release 3.1). The tile pins arrive at 315 to 327 ps
at SS, within the top tree's 330 ps and 22 ps later than the base's.

Scan
----

Every flip-flop is a scan flip-flop, except the reset synchronisers, which
``test_mode`` bypasses, and the spare flip-flops, which sit on no chain (see
Spare cells). The flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after a first global placement. Each tile has
16 chains, which run east from tile to tile as neighbour hops. At the top,
``scan_in[15:0]`` on the west edge feed tile 0's chains directly, as the RTL
connects them, and the tile chains end at ``scan_out[15:0]`` on the east edge.
The top's own ``clk`` flip-flops form chain 17, from ``scan_in[17]`` to
``scan_out[17]``, and its ``hclk`` flip-flops chain 16, from ``scan_in[16]`` to
``scan_out[16]``, all four ports on the west edge. In the RTL the top's scan
outputs 16 and 17 are tied low and the layout stitches them; a top segment
ahead of each tile chain would change tile 0's scan inputs from the RTL's, which
the equivalence of the top's netlist can't accept (design review, row 14). The
equivalence checks leave out the scan output ports, as ports that the layout
inserts, but compare every input of every tile, tile 0's scan inputs among them. 16 chains keep a chain under about 5,000
flip-flops while a tile has fewer than about 290 flip-flops a chain. No chain
ends on a synchroniser's first stage, since the crossing check then fails.

Every scan output must be known from the first shift edge after reset, at
both levels. A chain's end is therefore held to one rule: its last nine
flip-flops must hold known values once the tiles have left reset, with every
input port driven to known values from the start of the reset. The last
flip-flop drives ``scan_out`` before the first shift edge, and the eight ahead
of it reach the port at the first eight shift edges of the chain's own clock.

At the top the stitch takes the nine from the flip-flops that the reset
clears and that load only known values after it, in location order nearest
the chain's end, and stops if a chain has fewer. A flip-flop counts as cleared
when its data input is constant with both reset pins low in test mode. It
stays a candidate only if every start point behind its data input is an input
port, a reset synchroniser stage or another cleared flip-flop, so that no
register without a reset and no memory output lies one level behind it. A
synchroniser's first stage, with a register of the other clock behind it
through any logic (the reset bypass included), is never the last. The test
looks one level back only, and the reset check proves the ends.

In the tiles the chains end in coefficient registers, pipeline registers and
the load and capture feedthrough, which the tile's stitch orders by location
alone. Every chained tile register holds a known value once the last tile has
left reset (51 ``clk`` cycles after ``rst_n`` rises), given known codes on
``code_in`` from the start of the reset. The feedthrough has no reset, so the
top fills it with known values while it holds the tiles' reset (see
Coefficient registers and the swap), and the top's deskew is filled the same
way.

The reset check simulates the final netlists of both levels from unknown and
fails on any unknown scan output at the first eight shift edges of ``clk``,
and the scan end check samples every output before the first shift edge and
after eight edges of its own clock, ``hclk`` for chain 16. Release 2.1's top
failed the reset check at some of those edges, since chain 17 ended in the
deskew and tile chains 1 and 2 ended in feedthrough that the top left
unknown.

The memories are idle in shift (see Memories), so their contents survive a
shift. In test mode each port's reset comes straight from its pin through the
synchroniser's bypass, so the contents also survive the first edges after a
shift if the reset pins are low before ``scan_en`` falls. Capture cycles with
the resets released can read and write the memories as the shifted
registers say.

Both modes hold ``scan_en`` constant, so neither times its edges. The scan
enable check frees it in shift, with the tester's delay of 0 to 2.0 ns after
either clock, and times every path from it at SS and FF. The slowest path
runs through the 16 tiles' scan enable feedthrough to tile 15's clock gates.

Floorplan
---------

The die is a strip of about 5:1, read from west to east as the top region,
tiles 0 to 15 in phase order, and a narrow east margin. For release 1.0 the
tile's width and height were derived together in the floorplan script, as
described below. From release 1.1 on, that outline is held, since chip
integration has it. The floorplan script then stops if the synthesized cells
need more than 58% of it (2,839 um2), and the floorplan check holds the
starting utilisation within 3 points of 58% from below as from above. The
cells of release 1.1 take 2,822 um2, 57.7%, and those of release 2.0 at
833.3 ps 2,829 um2, 57.8% (see Budgets on the synthesis constraints). Every
flip-flop of the synthesized netlist is counted at its scan flip-flop's
size. For each tile width on the common grid of
0.432 um (8 sites), the tile takes the fewest rows, in steps of eight rows
(2.16 um, the top's grid in y), that hold those cells at 58% utilisation. The
die then follows from the strip's rules below: the margins, the top region that
the SRAM stacking rule gives at that height, and 16 tile pitches. The width
whose die comes nearest 5:1 is kept.

========================== =========================================================
Item                       Value
========================== =========================================================
tile outline               37.152 x 131.76 um (688 sites by 488 rows)
tile core utilisation      57.7% at the start
channel between tiles      3.888 um (at most 10 um)
tile pitch                 41.04 um, a multiple of 0.432 um
top region at the west end 80.784 um, for the SRAMs and the top's logic
north and south margins    8.1 and 8.64 um (30 and 32 rows)
die                        737.424 x 148.5 um, 4.97:1, 109,508 um2
========================== =========================================================

The neighbouring widths give 4.85:1 (680 sites, 496 rows) and 5.09:1 (696
sites, 480 rows). The floorplan check holds the die's ratio within 5% of 5:1
(4.75 to 5.25) and the tiles at their pitch in one row, and sign-off's goals hold
the outlines to 5,000 um2 for the tile (4,895 um2) and 112,000 um2 for the top.

The tile pitch is a whole number of M1, M3 and M5 pitches, so every tile
instance's pins sit on the top's tracks. The south margin of 32 rows is the
smallest at which the tiles' origin lies on the rows and on the M4 and M6
tracks at once, so that the tiles' horizontal pins are on track too. The outline is a whole number of rows
(0.27 um) and sites (0.054 um).

The SRAMs are stacked by one rule at any die height. The code capture SRAM
stands against the west edge at the north end. The ADC capture SRAM and the
banks then take, in that order, the first stack in which they fit. Every stack
is built up from the south edge, with 2 um between its memories. The first two
stand under the code capture, one at the west edge and one against the code
capture's pin edge, and each must end at least 2 um below it. Otherwise a memory
starts a stack of its own to the east, 7 um from the memories, which may rise
to the north edge. The ADC capture is the exception: where it is taller than
the space under the code capture, it takes a column of its own at the west
edge, level with the code capture's south edge, and the other memories stand
7 um east of it by the same rule (see The 7:1 strip). The top region is the east
edge of the memories, their 2 um halo and a logic band of 29.5 um, rounded up
to the grid.

At the die height of 148.5 um the code capture SRAM (84.0 um tall) stands from
62.64 to 146.64 um, mirrored so that its pins face east toward tile 0's capture
pins. Below it there are 60.64 um, so the ADC capture SRAM (42.0 um) stands at
the west edge at y = 0, bank 0 (33.6 um) against the code capture's pin edge at
x = 24.624 um and y = 0, and bank 1, which fits on neither stack, in a stack of
its own at x = 40.608 um and y = 0. All four face east. The ADC capture's pins
face a channel of 7.9 um to bank 0's back and bank 0's pins one of 7.6 um to
bank 1's back, both open to the north up to the code capture, and the code
capture's and bank 1's pins face the logic band from 50.968 to 80.784 um, east
of the memories' halo. The top's logic
fills the band between the SRAMs and tile 0, and the west-edge pins, which are
on M6, route to it over the SRAMs. Each ``code_in`` pin on the north edge lies over its
own tile's input pins, and each ``code_out`` pin under its output pins.

``dpd_top_c512`` keeps the base's row height, tile pitch and channels and
grows at the west end only. Its second pair of capture SRAMs takes a column of
its own at the west edge, and the base's four memories and the rest of the
strip move east by the column's width and one memory channel, 33.25 + 7.0 um
rounded up to the grid, 40.608 um. The column's code capture stands at the
north as the base's does, and its ADC capture at the top of the space below
it (y = 17.28 um), so that the ADC capture's wires cross the base's memories
above the banks, which end at 33.6 um, rather than over their pin edges. Both
face east, and their wires reach the logic band over the base's memories on
M5 to M7, above the memories' obstructions. The die is 778.032 x 148.5 um
(115,538 um2, 5.24:1), within the 118,000 um2 of the derivative's goal, and its
north, south and west pins keep the base's order, the code pins at the base's
offsets from their tiles.

=================================== ========================================================
Placement of the long capture       Reason
=================================== ========================================================
second pair west of the base's      both pairs face east and share the write data and
memories, in one column             address from the engine; the base's memories keep the
                                    places that release 2.3 closed
second ADC capture at y = 17.28 um  at y = 0 its wires crossed the banks, and global routing
                                    reported 53 congested spots at bank 1's pin edge after
                                    the clock tree; 9 after the move
margins over the tile row blocked   the band holds about a quarter more cells than the
in global placement                 base's, and 199 cells had spilled over tile 0, 24 of them
                                    beyond 20 um of a spare
=================================== ========================================================

The 7:1 strip
~~~~~~~~~~~~~

``dpd_top_s7`` is the base partition for a chip whose interpolator and
serializer lie in a lower, longer strip. Its RTL, netlists, ports, pin order,
clocks and modes are the base's. Only the layout differs: the tile is hardened
again at the outline that the rule above gives at 7:1, as the level
``dpd_tile_s7`` (module ``dpd_tile``), and the top places 16 copies of it.
Both levels synthesize to the base's netlists byte for byte, because synthesis
reads the same RTL, constraints and activity, and the top's synthesis reads
the base tile's slow view. The layout is then timed with the new tile's views.
The hand-off names its files by level, while the cells in them keep the
modules' names, ``dpd_tile`` and ``dpd_top``.

With the ratio set to 7:1 and the same cells (2,830.9 um2 with scan), the rule
gives 840 sites by 400 rows, 45.36 x 108.0 um (4,898.9 um2, 57.8% at the
start). The neighbouring widths give 6.85:1 (832 sites, 408 rows) and 7.08:1
(848 sites, 400 rows). From release 3.1 that outline is held as the base's is,
so the floorplan stops if later cells need more than 58% of it. The floorplan
check holds the 7:1 die within 5% of 7:1 (6.65 to 7.35).

========================== ==========================================================
Item                       ``dpd_top_s7``
========================== ==========================================================
tile outline               45.36 x 108.0 um (840 sites by 400 rows), 57.8% at the start
channel between tiles      3.888 um
tile pitch                 49.248 um
top region at the west end 88.56 um
north and south margins    8.1 and 8.64 um, as in the base
die                        876.528 x 124.74 um, 7.03:1, 109,338 um2
========================== ==========================================================

At the die height of 124.74 um the code capture stands from 38.88 to
122.88 um, and below it there are 36.88 um, less than the ADC capture's
42.0 um. The ADC capture then takes a column of its own at the west edge,
level with the code capture's south edge, and the code capture and the banks
stand east of it, 23.76 um from the west edge:

- the code capture's write port takes the 224-bit capture bus from tile 0
  through the deskew registers, the widest flow of the top region, so its pin
  edge faces the logic band directly, across the 2 um halo;
- the banks fit under the code capture (33.6 um). Bank 1 stands against the
  code capture's pin edge and faces the logic band; bank 0 stands at the
  column's west edge and faces a 16.3 um pocket and bank 1's back, as bank 0
  of the base faces bank 1's;
- every ADC capture pin talks to the logic band (the observation pins are
  registered there), so its wires must cross the column east of it. At
  y = 38.88 um they cross the code capture on M5 to M7, where only west pins
  share the horizontal tracks over 84 um of height. At y = 0 they crossed the
  banks, and global routing then reported 15 to 19 congested spots over
  bank 1 after the tree (``scan_in``, ``scan_out`` and ``test_mode`` among
  them), against 1 in the logic band after the move.

=================================== ========================================================
Placement in ``dpd_top_s7``         Reason
=================================== ========================================================
ADC capture at x = 0, y = 38.88 um  too tall for the space under the code capture; level
                                    with the code capture, its wires cross the code capture
                                    rather than the banks
code capture at x = 23.76 um, north the capture bus from tile 0 and the 256-bit write port
                                    face the logic band
banks at x = 23.76 and 48.384 um    under the code capture, bank 1 facing the logic band and
                                    the loader
=================================== ========================================================

Each memory keeps the base's halo (2 um across, 0.54 um along the rows), its
pins on M4 at its east edge, and a pair of M7 straps across it. The west-edge
pins, on M6, keep the base's order and spread evenly over the die's height,
and reach the logic over the memories.

Inside the tile the lanes keep the base's order on every edge. The feedthrough
band starts 6 um below the north edge, as in the base, and takes 26.6 um of
the 108 um edge (a quarter of it, against a fifth in the base), with the side
pins on M4 at 0.096 um and the wrap lanes on M6 at 0.96 um over the same band.
Each lane now runs 45.36 um instead of 37.15 um. The wrap repeater stays
mid-way along its lane, and the history lanes' W1 and W2 registers too. A
wrap feedthrough then takes 27.2 ps at SS with its derate, against 25.0 ps in
the base, which the 27 ps of the base's split would miss by 0.2 ps (see
Budgets). The history lanes' window between setup and hold is narrower than
in the base, 2 to 3 ps at sign-off, and their buffer choice aims the two
equal, where the base aims setup 4 ps above hold.

The base tile drives ``scan_en_out`` from a leaf of the enable's buffer tree,
about 455 ps after ``scan_en_in`` at SS in the 7:1 tile. Through 16 tiles that
came to 7.3 ns of the 10 ns shift period, and the scan enable check read
tile 15's enables 62 ps late with the tester's 2 ns. In ``dpd_tile_s7``
``scan_en_out`` therefore hangs on the port's own net through one buffer
mid-way along its row, ahead of the tree, and the row's ``scan_en`` reaches
tile 15 with 5.6 ns to spare.

The clock trunk runs from the logic band to the mean of the 16 tile clock
pins, x = 485 um (411 um in the base), with three stages of 200 um at most
before the binary tree, as in the base. The tree's first-level branches are
197 um long (164 um in the base), and its leaves span 739 um. The register
tree keeps the base's tap (see Clocks).

The top's grid is the base's: M7 straps at 5.4 um, M8 at 6 um and M9 straps
of 3.2 um at a 50 um pitch, fed at points on M9 at 50 um for each rail. The
feed points follow the product's own straps, so they differ from the base's,
and the integration notes list them. The lower die puts every point of the
tile row nearer a feed point than in the base.

Inside a tile the input registers and alignment sit along the north edge, the
feedthrough band (wrap, history, capture, load and control) lies just below
them, and the datapath runs south to the output registers at the south edge.

Tiles route on M1 to M6 and the top on M1 to M7.
M8 and M9 carry power. The tile grid has M1 and M2 rails, M5 straps and M6
straps with pins on M6. The top adds M7, M8 and M9 straps and is fed at points
on M9 at a 50 um pitch for each rail.

Spare cells
-----------

Both levels carry spare cells, so that a later fix can be made in the metal
layers alone. The mix comes from four cases that such a fix must be able to
make within reach of the logic it changes.

============================================ =====================================================
Case                                         Cells
============================================ =====================================================
top: one new control register bit in the     a flip-flop, an AOI22 for the write-enable hold mux and
AHB slave, with write enable, reset and      an inverter after it, a NAND2 with ``reset_n`` for the
read-back mux                                synchronous reset, an inverter for the enable's
                                             complement, and an AO22 into the read-back mux of its
                                             bit
top: one gate changed in the capture engine  one NAND2, NOR2, AOI22, OAI22, XOR2 or XNOR2
or swap control
tile: one gate changed in the round and      one XOR2 or XNOR2 (sign), AOI22 or OAI22 (saturation
saturate stage                               compare), NAND2 or NOR2, and an inverter
tile: one pipeline flip-flop added to a      a flip-flop, an inverter (Q from QN) and a buffer for
control signal                               hold or load
============================================ =====================================================

The largest case, the control register bit, takes six cells of five types.
The flip-flop holds the bit's complement, since the NAND2 of the next value
and the active-low ``reset_n`` gives it directly, so its QN output is the bit
itself and needs no inverter. One
group of spares therefore holds one of each type below and two inverters, so
that any one case finds all its cells in the nearest group. The library's
flip-flops without a scan input have the same QN-only form, and the scan
flip-flop is taken so that a spare used as a register can be stitched into a
chain by a metal change. Every cell is of the LVT flavour that the flip-flops
use, and of the smallest area among the drives that the flows allow (the
flows keep the kit's weakest cells out). The XOR2 and XNOR2 are therefore the
x2 cells, which are smaller than the x1.

========= =========================== ===== ==========
Type      Cell                        Count Area (um2)
========= =========================== ===== ==========
flip-flop ``SDFHx1_ASAP7_75t_L``      1     0.3645
NAND2     ``NAND2x1_ASAP7_75t_L``     1     0.0875
NOR2      ``NOR2x1_ASAP7_75t_L``      1     0.0875
inverter  ``INVx1_ASAP7_75t_L``       2     0.0875
buffer    ``BUFx2_ASAP7_75t_L``       1     0.0729
AOI22     ``AOI22x1_ASAP7_75t_L``     1     0.1458
OAI22     ``OAI22x1_ASAP7_75t_L``     1     0.1458
XOR2      ``XOR2x2_ASAP7_75t_L``      1     0.1604
XNOR2     ``XNOR2x2_ASAP7_75t_L``     1     0.1604
AO22      ``AO22x1_ASAP7_75t_L``      1     0.1312
tie high  ``TIEHIx1_ASAP7_75t_L``     1     0.0437
tie low   ``TIELOx1_ASAP7_75t_L``     1     0.0437
group                                 13    1.53
========= =========================== ===== ==========

The cells of group G are named ``spare_G_TYPE`` (``spare_07_nand2``,
``spare_07_inv_0``), and no other cell or net name starts with ``spare_``.
Every input of a spare is tied through one of its own group's tie cells, on the
nets ``spare_G_low`` and ``spare_G_high``, so that a metal change can free each
input on its own. The tie-low cell holds the flip-flop's D, SI, SE and clock,
the NOR2, OAI22, XOR2, the first inverter and the buffer, and the tie-high cell
the NAND2, AOI22, XNOR2, AO22 and the second inverter. Outputs are left
unconnected. The spares are excluded from timing and electrical repair and from
the clock tree.

The spare flip-flop's clock is tied low, so it draws no clock power, loads no
leaf of the tree and changes no insertion delay. A fix that uses it connects
its clock pin to the nearest leaf net of the clock tree, which the 20 um reach
below keeps short. With its clock tied it can't shift, so it sits on no scan
chain, and the scan check names every spare flip-flop as a flip-flop off the
chains.

=========================== ======================= =======================
Item                        Tile                    Top
=========================== ======================= =======================
logic area                  the whole core          the logic band between
                                                    the memories' halo and
                                                    tile 0, core height
groups                      30 (3 columns, 10 rows) 16 (2 staggered columns)
spare area                  45.9 um2                24.5 um2
share of the cell area      1.0% to 2.0%            1.0% to 2.0%
reach                       20 um                   20 um
=========================== ======================= =======================

The amount is held between 1% and 2% of each level's standard cell area, fill
and decap cells aside, spares included. The groups stand in a regular pattern
over the area where the level's logic lies, and none in a channel or over a
macro. Every standard cell in that area must lie within 20 um (Manhattan
distance, cell origin to spare origin) of a spare of every type. At the top,
cells outside the logic band (the clock trunk and any channel cells) are
counted by kind but not held to the reach. These are the port buffers,
hold and slew buffers, clock buffers, tie cells and taps along the tile row.
Any other cell outside the band is held to the reach like a cell inside it. A stage after global placement at
each level places the groups, and fixes them before detailed placement. The
starting utilisation (see Floorplan) is measured on the synthesized netlist,
before the spares.

Every spare is unused in release 2.3. Release 2.2 had taken the NAND2 of
group 08 and the AO22 of group 10 of release 2.1's top, which left those two
types beyond the 20 um reach, and release 2.3 places all 16 groups again by
the rule above.

Metal-only changes
------------------

A later fix can be made on the top's routed layout in the metal layers alone,
with the tile and every cell of the top, fill and taps included, where they
are. The fix is written as an edit list against the routed layout. Each line
is one of the following, with names as the layout has them.

=============================== ==================================================================
Edit                            Meaning
=============================== ==================================================================
expect NET DRIVER LOADS...      the net must have exactly this driver and these loads, else the
                                stage stops
create NET                      a new net
disconnect CELL PIN NET         the pin leaves the net, which it must be on
connect CELL PIN NET            the pin, which must be free, joins the net
=============================== ==================================================================

The stage frees the used spare inputs from their tie nets and moves the
connections, and stops if a cell was added, removed, moved or resized. The
changed nets lose their wires, get guides on M2 to M5 from the incremental
global route, and are routed again. The router keeps the flow's layer range,
since a lower top layer would route again every net with a wire above it.
Timing repair can't run in such a change, so the stage reports the paths
through the changed nets and stops at no miss itself, and sign-off judges
them. The change's RTL goes in as a patch to a copy of the RTL, since an edit
of the RTL in place rebuilds the top from synthesis, and the next base-layer
revision takes the patch in. Sign-off holds the layers above the change's own
unchanged, and the spare check takes the list of spares that the change used,
whose other inputs must stay on their tie.

Release 2.2 was made so on release 2.1's routed top. It took the NAND2 of group
08 into the swap control's accept logic and the AO22 of group 10 into the
read-back of ID's bit 8, and routed nine nets again. Release 2.3 takes that
change into the RTL, so the top is synthesized, placed and routed again with
every spare unused.

Budgets
-------

============================ =========================== ========================================================
Figure                       Budget                      Split
============================ =========================== ========================================================
insertion delay              at most 595 ps              top tree 330 ps, tile tree 220 ps, margin 45 ps
skew across all tiles        at most 100 ps              top tree 20 ps between tile pins, tile tree 60 ps,
                                                         margin 20 ps
wrap path                    one cycle                   see below
latency                      12 cycles, pin to pin       the specification's maximum
static IR drop               3% a rail in all            1.0% inside the tile, 2.0% in the top's grid
SLVT share                   at most 35% of cells        at each level
hold buffers                 under 8% of cell area       at each level
============================ =========================== ========================================================

The wrap launches in tile 15 and captures in tile 0, which share only the trunk
of the clock tree. At SS an SLVT scan flip-flop of the kit takes about 69 ps
from clock to output, 72.5 ps with the 5% late derate, and 25 ps of setup. The
trees hold the wrap's launch and capture registers within 35 ps of each other
(20 ps between the top tree's tile pins, 15 ps between those register groups
inside a tile), and 5% OCV on about 385 ps of unshared clock path on each side
costs about 38 ps. That leaves

    (833.3 - 27 - 72.5 - 25 - 35 - 38) / 1.05 = 605.5 ps

for about 700 um of wire and repeaters: 16 pitches of 41.04 um and the two
loops. It is shared out as follows.

===================================================== ==========
Segment                                               Budget
===================================================== ==========
tile 15, launch register to ``hist_out`` pin          40 ps
east loop, ``hist_out`` to ``wrap_in`` of tile 15     20 ps
16 wrap feedthroughs, ``wrap_in`` to ``wrap_out``     16 x 27 ps
west loop, ``wrap_out`` to ``hist_in`` of tile 0      30 ps
tile 0, ``hist_in`` pin to the W1 and W2 registers    40 ps
margin                                                43.5 ps
===================================================== ==========

A feedthrough is one SLVT repeater with its port wires and 37.2 um of M6,
about 24 ps at SS with its derate, so it keeps only about 3 ps of its 27 ps.
The flat wrap has about 250 ps to spare, so that margin is the tile's own
constraint rather than the row's. The other segments are
fixed in picoseconds by the registers, port buffers and loop wires that they
hold, so the 53 ps that the shorter period takes from the wrap come out of the
feedthroughs (3 ps each) and the margin (5 ps). The loops and the channels
keep their lengths, since the channel stays at 3.888 um.

In ``dpd_tile_s7`` a feedthrough crosses 45.36 um, 8.2 um more, and takes
about 27 ps at SS with its derate, so the 27 ps above would leave it nothing.
The 7:1 product splits the same 605.5 ps as follows, for 16 pitches of
49.248 um and the same loops:

===================================================== ==========
Segment                                               Budget
===================================================== ==========
tile 15, launch register to ``hist_out`` pin          40 ps
east loop, ``hist_out`` to ``wrap_in`` of tile 15     20 ps
16 wrap feedthroughs, ``wrap_in`` to ``wrap_out``     16 x 29 ps
west loop, ``wrap_out`` to ``hist_in`` of tile 0      30 ps
tile 0, ``hist_in`` pin to the W1 and W2 registers    40 ps
margin                                                11.5 ps
===================================================== ==========

Each feedthrough stays within the 30 ps that a tile may take, and its output
budget becomes 833.3 - 333.3 - 27 - 29 = 444.0 ps (``WRAP_OUT_MAX`` in the
tile's constraints, which its flow and sign-off set). The OCV term grows with
the wider binary tree by about 2 ps, from the margin. The flat wrap, which
the flat timing check measures across the whole row, keeps most of its slack,
because the feedthroughs take less than their budgets there.

The two tile segments of 40 ps hold a port buffer and the wire to the register,
about 20 to 26 ps for an SLVT buffer at SS with its derate. Both loops are short,
because ``hist_out`` and ``wrap_in`` of tile 15 lie on its east edge at equal
height, as do ``wrap_out`` and ``hist_in`` of tile 0 on its west edge.

At the tile's own ports these segments become the following budgets, each
counted from the mean clock arrival at the tile's registers, with the 27 ps
setup uncertainty taken once:

======================== ====================== =========================================
Ports                    Delay outside the tile Derivation
======================== ====================== =========================================
``wrap_in`` (input)      0 to 333.3 ps          0.40 of the period, any split serves
``wrap_out`` (output)    0 to 446.0 ps          833.3 - 333.3 - 27 - 27, so 27 ps inside
``hist_in`` (input)      20 to 741.3 ps         833.3 - 27 - 25 - 40; the minimum is the
                                                west neighbour's clock to output at FF
``hist_out`` (output)    0 to 697.3 ps          833.3 - 27 - 69 - 40
``code_in`` (input)      0 to 375 ps            355 ps at the die's pin and 20 ps of wire
``code_out`` (output)    0 to 330 ps            310 ps at the die's pin and 20 ps of wire
other inputs             0 to 500.0 ps          0.60 of the period (neighbour hop)
other outputs            0 to 500.0 ps          0.60 of the period (neighbour hop)
======================== ====================== =========================================

Port budgets count from the mean clock arrival at the port registers, not from
the ``clk`` pin, so the insertion delay does not enter them. The input and
output registers of all 16 tiles must therefore arrive within 30 ps of their
mean, which the equal-length top tree and the identical tiles give. With a
minimum input delay of zero, each ``code_in`` bit needs a small hold pad at its
input register.

The neighbour hops (``capt``, ``coef``, ``ctrl``, ``scan``) are flop to flop
across a 3.9 um channel. From release 2.3 the top's capture enable into tile 0
passes one OR gate behind its two registers (see Coefficient registers and
the swap), a path inside the top that the top's sign-off times. The tile gives each registered output at most 0.40 of
the period from the mean clock arrival to the pin, and each registered input at
most 0.40 of the period from the pin to the register, setup included. The
remaining 0.20 of the period covers the channel wire and the skew between
neighbouring tiles. At 833.3 ps that is 333.3 ps on each side and 166.7 ps
for the channel, against about 10 ps of wire and port buffer and the 20 ps
that the top tree allows between tile pins. For hold, the west tile's clock to
output at FF (about 25 ps with its port buffer) and the channel meet the 8 ps
uncertainty whatever the period, so the window at FF does not change with the
grade. The history hop is tighter, as the table above gives, because the same
ports carry the wrap at the row's ends. Two hops feed logic inside the tile.
The load bus (``coef_in``) and the strap ``tile_index`` reach the standby
registers through the tile match and the term decode, and the swap strobe
(``ctrl_in[1]``) reaches the countdown and the enable of the active set's clock
gate. After the input's 0.40 of the period, setup, the port buffer and the
earlier clock of those registers, about 267 ps are left to a register's input
and about 130 ps to the clock gate's enable, whose setup is about 75 ps.

The insertion and skew budgets are in picoseconds and keep their split at the
new period: 330 ps for the top tree, 220 ps for the tile tree and 45 ps of
margin within 595 ps, and 20 ps between tile pins, 60 ps inside a tile and
20 ps of margin within 100 ps of skew. Only the wrap's OCV term above depends
on the insertion, and it stays 38 ps.

Every register stage between edges 3 and 10 has the same budget. From the
period come the 27 ps of setup uncertainty, the launch register's clock to
output (84 ps for the LVT scan flip-flop at SS with its derate, 61 ps for the
SLVT one), the capture
register's setup (25 ps) and about 10 ps for the skew and OCV of the two
leaves below their common buffer, which leaves

    833.3 - 27 - 84 - 25 - 10 = 687 ps

of logic and wire at SS with the 5% derate, against 743 ps at 1.125 GHz. An
SLVT launch register gives about 23 ps more. The stages are those of Pipeline:

======== ======================================================= =====================
Edge     Logic before the register                                Budget at SS
======== ======================================================= =====================
3        10 x 10 squares for the cubes                            687 ps
4        square times each half of the cube's third factor        687 ps
5        cube sum of the halves, operand squares, cross products  687 ps
6        coefficient times each half of the operand               687 ps
7        term, the sum of its halves                              687 ps
8        sums of the linear, square and cube classes              687 ps
9        weighted sum S                                           687 ps
10       rounding of S                                            687 ps
======== ======================================================= =====================

Synthesis times these stages against the functional constraints, but leaves
the delays of the ports that are flop to pin (history, wrap, capture, control,
scan and the load bus's registered copy) at zero. Their budgets rest on where
the layout fixes their registers and on the tree's arrival there, which
synthesis cannot see; timed there, they read as a missed clock and the
datapath was built 1.5% larger, past the starting utilisation (run 28b of the
run records). The
layout and sign-off time them with the functional constraints.

Power
-----

Power is the sign-off figure at TT on the workload test, with the activity of
a run without cell delays at the compute clock's period, so glitch power is not
counted. Release 1.2 drew 10.82 mW a tile and 184.71 mW for the top with its
16 tiles at 1.125 GHz (make signoff run 26). At 1.2 GHz the same energy a
cycle gives 11.54 and 197.0 mW, and release 2.0 allows 5% above that: at most
12.1 mW a tile and 206.9 mW for the top. The top's figure counts each tile at
the tile's own figure, and each memory at its Liberty power plus the 2 mW a
macro that the specification states for the static drop.
``dpd_top_c512`` may draw 2 mW more for each of its two added SRAMs, at most
210.9 mW. Its workload is the base's load and swap traffic with one capture of
512 words added, so that the second pair's writes, the deskew and the wrapper
registers of both pairs are clocked in the figure, while the base's workload
has no capture. ``dpd_top_s7`` and ``dpd_tile_s7`` are held to the base's
goals on the base's workload, so the longer lanes, trunk and capture bus are
paid for within them. Leakage at TT was
0.03 mW a tile in release 1.2. The SLVT cells that the shorter period needs
cost power mainly through their internal energy, which the kit's TT views give
as 35 to 100% above LVT for the same cell, while their input capacitance is
only 4 to 5% higher and their leakage stays small. A trial swap of 2,087
cells of release 1.2's routed tile to SLVT (16% of its cells) raised its
power at TT by about 3%, within the 5% allowance.

Three measures reduce it. Synthesis and the router price power by the
activity of tile 0's ports in the workload test, written by the bench at the
compute clock's period; 1% of power is worth 1% of area in both. The product
generator forms its operand squares and cross products at edge 5 (see
Pipeline). The memories' clocks are gated (see Memories). The memories'
Liberty is typical-only, so the memories' share is an estimate.

Sizing
------

K is set from the first synthesis to come nearest 26,000 cells a tile, within 6
to 11. The counts for each K tried are in the run records.

Releases
--------

Releases 1.0, 1.1 and 1.2 run at 1.125 GHz. Release 1.2 added the capture
delay as a functional ECO on release 1.1's routed top, and its commit keeps
that ECO's patches, stages and bounds. Release 2.0 is the 1.2 GHz speed grade:
the capture delay is part of the RTL, and both levels are built again from
their sources in release 1.2's outline, with its pins and pin order.
Release 2.1 added the spare cells. Release 2.2 drops frame strobes during a
capture, as a metal-only change on release 2.1's routed top, and its tile is
release 2.1's. Release 2.3 took that change into the RTL. Release 3.0 adds
``dpd_top_c512`` beside ``dpd_top``, which is release 2.3's block. Release 3.1
adds the base partition on the 7:1 strip, ``dpd_tile_s7`` and ``dpd_top_s7``,
built from the base's netlists, beside the three released levels, which keep
their release 3.0 views.
