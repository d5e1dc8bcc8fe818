Ibarra-DPD interface
====================

This is what is seen at the ports and registers of ``dpd_top``, fully enough to
verify the block from. The function behind it is given in *Ibarra-DPD
specification*. Edges are rising edges of the named clock. A value "sampled at
edge n" was on the pin in the cycle before edge n.

The partition is built as two products from one RTL. ``dpd_top`` captures 256
cycles. ``dpd_top_c512`` can capture 512 cycles and otherwise has the same
ports, registers and timing. Everything below holds for both products with
captures of 256 words. Long capture lists what ``dpd_top_c512`` adds and gives
the capture rules at 512 words.

Ports
-----

================= ===== ====== ======= =========================================================
Port              Width Dir    Clock   Use
================= ===== ====== ======= =========================================================
``clk``           1     in             compute clock, 1.2 GHz
``rst_n``         1     in             compute reset, active low
``code_in``       224   in     clk     phase p at bits 14p+13 to 14p, two's complement
``code_out``      224   out    clk     corrected codes, same order
``obs_data``      48    in     clk     four 12-bit ADC samples, sample i at bits 12i+11 to 12i
``obs_valid``     1     in     clk     ``obs_data`` holds samples
``frame_strobe``  1     in     clk     frame strobe, one strobe for each cycle it is high
``hclk``          1     in             fabric clock, 250 MHz
``hresetn``       1     in             fabric reset, active low
``ahb_hsel``      1     in     hclk    slave select
``ahb_haddr``     16    in     hclk    byte address
``ahb_htrans``    2     in     hclk    IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``    1     in     hclk    write
``ahb_hsize``     3     in     hclk    byte, halfword, word
``ahb_hburst``    3     in     hclk    not used by the slave
``ahb_hprot``     4     in     hclk    not used by the slave
``ahb_hwdata``    32    in     hclk    write data
``ahb_hready``    1     in     hclk    the bus's HREADY
``ahb_hreadyout`` 1     out    hclk    the slave's HREADYOUT
``ahb_hrdata``    32    out    hclk    read data
``ahb_hresp``     1     out    hclk    0 OKAY, 1 ERROR
``irq``           1     out    hclk    interrupt, active high, level
``test_mode``     1     in             1 in test: reset synchronisers bypassed
``scan_en``       1     in             scan shift enable
``scan_in``       18    in     both    chains 15 to 0 and 17 of ``clk``, chain 16 of ``hclk``
``scan_out``      18    out    both    chain ends; bits 15 to 0 on the east edge
================= ===== ====== ======= =========================================================

``test_mode`` is 0 and ``scan_en`` is 0 in functional operation. ``ahb_hburst``
and ``ahb_hprot`` are accepted and ignored: a burst is served as its single
transfers.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

================================== ===================================== ====================
Ports                              Budget                                Counted from
================================== ===================================== ====================
``code_in``                        input delay 0 to 355 ps               mean ``clk`` arrival
``code_out``                       output delay 0 to 310 ps              mean ``clk`` arrival
``obs_data``, ``obs_valid``        input delay 0 to 445 ps               mean ``clk`` arrival
``frame_strobe``                   input delay 0 to 445 ps               mean ``clk`` arrival
``ahb_*`` inputs                   input delay 0 to 2.0 ns               mean ``hclk`` arrival
``ahb_*`` outputs, ``irq``         output delay 0 to 2.0 ns              mean ``hclk`` arrival
``scan_in`` bits 15 to 0 and 17    input delay 0 to 445 ps               mean ``clk`` arrival
``scan_out`` bits 15 to 0 and 17   output delay 0 to 310 ps              mean ``clk`` arrival
``scan_in[16]``, ``scan_out[16]``  input or output delay 0 to 2.0 ns     mean ``hclk`` arrival
================================== ===================================== ====================

These budgets hold in functional operation. In scan shift both clocks run at
100 MHz and every input and output port has a delay of 0 to 2.0 ns from the
mean arrival of its chain's clock. ``scan_en`` and ``test_mode`` are held
constant in each mode and are not timed.

Codes and latency
-----------------

The vector on ``code_in`` in the cycle before edge n is corrected with the
coefficient set that is active for it, and the 16 results are on ``code_out``
in the cycle after edge n + 11, 12 cycles later. The kernel is defined in the
specification's Kernel section. ``code_out`` is undefined for the first 12
cycles after power-up and is unaffected by the resets after that, except that
the coefficients return to the unity set.

After ``rst_n`` both coefficient sets of every tile are the unity set, so
``code_out`` equals ``code_in`` 12 cycles earlier, until the first swap.

Frame strobe and swap
---------------------

``frame_strobe`` is sampled at every edge. Each edge f at which it is sampled
high is one strobe, which is accepted or dropped:

- It is dropped if an accepted strobe was sampled at any of the 15 edges before
  f (the swap window).
- It is dropped if a load is running, that is from edge L to edge L + 268.
  Edge L, at which the loader takes the command, is the third ``clk`` edge
  after the ``hclk`` edge that ends the LOAD write's wait state, or the fourth
  when the synchroniser resolves late. A load that waits for a swap window s to
  s + 15 is running while it waits and until edge s + 283.
- It is dropped if a capture is running, that is if f lies in edges e to
  n0 + 272 + D of a capture (see Capture). Edge e is the edge at which the
  capture enable rises, one edge after the command reaches the ``clk`` side,
  and n0 + 272 + D = e + 288 + D is the edge at which the last ADC word is
  taken. A strobe sampled at edge e - 1 or at edge e + 289 + D, where the
  enable falls, is accepted unless a rule above drops it.
- It is ignored, and neither accepted nor counted, while the compute side is in
  reset or holding the tiles' reset.

An accepted strobe at edge f makes the standby set of every tile active for the
vector sampled at edge f + 12 and every later one. The vector sampled at edge
f + 11 and every earlier one use the previous active set. Accepted strobes are
counted in SWAP_COUNT and dropped ones in DROP_COUNT. A strobe that more than
one rule drops is counted once.

Every vector of a capture's code window, and so every vector behind an ADC
word when D matches the loop, is therefore computed with one coefficient set
(*Ibarra-DPD specification*, Swap control). A load that completes before or
during a capture takes effect at the first strobe accepted after it. A reset
that stops a capture (``rst_n`` or ``hresetn``, see Resets) lowers the capture
enable, and strobes are judged by the other rules from then on.

Register map
------------

The slave decodes ``ahb_haddr[15:0]``. Every address not listed gets an ERROR
response.

=============== =============== ====== =====================================================
Address         Name            Access Contents
=============== =============== ====== =====================================================
0x0000          ID              R      0x4450 in 31:16, product in 15, version 0x03 in 14:8, K in 7:0
0x0004          STATUS          R      see below
0x0008          LOAD            W      load command, see below; reads 0
0x000C          CAPTURE         W      capture command, any data; reads 0
0x0010          IRQ_STATUS      R/W1C  bit 0 load done, bit 1 capture done
0x0014          IRQ_ENABLE      R/W    bits 1:0 enable the IRQ_STATUS bits onto ``irq``
0x0018          DROP_COUNT      R      bits 15:0, strobes dropped since ``rst_n``, wrapping
0x001C          SWAP_COUNT      R      bits 15:0, strobes accepted since ``rst_n``, wrapping
0x0020          CAPTURE_DELAY   R/W    bits 7:0, the ADC window's delay D in ``clk`` cycles
0x0800-0x0BFF   BANK0           R/W    bank 0 word w at 0x0800 + 8w (bits 31:0) and +4 (63:32)
0x0C00-0x0FFF   BANK1           R/W    bank 1, the same layout
0x1000-0x17FF   ADC_CAPTURE     R      word w at 0x1000 + 8w (bits 31:0) and +4 (63:32)
0x2000-0x3FFF   CODE_CAPTURE    R      word w at 0x2000 + 32w + 4i, bits 32i+31 to 32i
=============== =============== ====== =====================================================

``dpd_top_c512`` adds CAPTURE_DEPTH at 0x0024, ADC_CAPTURE words 256 to 511 at
0x1800 to 0x1FFF and CODE_CAPTURE words 256 to 511 at 0x4000 to 0x5FFF (see
Long capture). ``dpd_top`` answers these addresses with ERROR. ID bit 15 is
the product: 0 for ``dpd_top``, 1 for ``dpd_top_c512``, and the version is in
bits 14:8.

Releases 2.2 to 3.0 read version 0x03 in ID and drop frame strobes during a
capture. Release 2.3 differs from 2.2 only in what the ports show in scan and
reset (see Scan and memories). Releases 1.2 to 2.1 read version 0x02. Release 1.2 adds
CAPTURE_DELAY, and releases 1.0 and 1.1 read version 0x01 and answer 0x0020
with ERROR. Unused bits read 0, and a write ignores them. STATUS:

===== ================= ===============================================================
Bits  Field             Meaning
===== ================= ===============================================================
0     LOAD_BUSY         a load command was accepted and its completion not yet received
1     CAPTURE_BUSY      a capture command was accepted and its completion not yet received
2     COMPUTE_READY     the compute side is out of reset and its tile reset has ended
4     LOAD_BANK         bank of the running or last load
6:5   LOAD_SET          set of the running or last load
===== ================= ===============================================================

LOAD takes bank in bit 0 and set in bits 2:1 of the write data. A set of 3 is an
error. IRQ_STATUS bits are set when a load or capture completion reaches the
``hclk`` side, and cleared only by a word write to IRQ_STATUS that gets OKAY
with 1 in the bit, or by ``hresetn`` (see Resets); a read or any other
transfer leaves them, whatever the write data bus holds. A completion at the
edge that ends a write of 1 to its bit leaves the bit set. ``irq`` is high
while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

A coefficient set j of a bank starts at word 3·(3 + K)·j, with term t of all
tiles in words 3t to 3t + 2 as one 192-bit group (word 3t in the low bits) and
tile p's 12-bit coefficient at bits 12p + 11 to 12p of the group. Terms 0 to 2
are c1 to c3, terms 3 to 2 + K are d_1 to d_K. Words 9·(3 + K) to 127 are
storage that the loader never reads.

An ADC capture word holds sample i at bits 12i + 11 to 12i, ``obs_valid`` at bit
48, and zeros above. A code capture word holds phase p at bits 14p + 13 to 14p
and zeros in bits 255 to 224.

Capture
-------

A CAPTURE write that gets OKAY starts a capture with the delay D that
CAPTURE_DELAY holds at that time. CAPTURE_BUSY is set in the cycle that takes
the CAPTURE transfer, and a write to CAPTURE_DELAY gets ERROR while it is 1, so
D can't change while the capture runs. The capture fills both capture SRAMs
with 256 words each:

- word w of the code capture holds the vector that was on ``code_in`` in the
  cycle before edge n0 + w;
- word w of the ADC capture holds the ``obs_valid`` and ``obs_data`` that were
  on their pins in the cycle before edge n0 + 16 + D + w.

Edge n0 is a fixed number of ``clk`` edges after the command reaches the
``clk`` side (*Ibarra-DPD specification*, Capture engine). The capture enable
rises at edge e = n0 - 16 and falls at edge n0 + 273 + D, one edge after the
last ADC word is taken, and frame strobes sampled from edge e to edge
n0 + 272 + D are dropped (see Frame strobe and swap). The offset of 16
cycles between the two windows at D = 0 is that of releases 1.0 and 1.1, and
with D = 0 every word equals theirs bit for bit. D delays the ADC window alone.
The vector of code word w leaves on ``code_out`` 12 cycles after it arrived, so
the firmware sets D to the loop latency from ``code_out`` through the DAC and
the observation ADC back to ``obs_data``, less 4 cycles, for ADC word w to hold
the response to code word w. Loop latencies of 4 to 259 cycles can be
matched.

The capture completes when ADC word 255 has been written, D cycles later than
at D = 0. Completion clears CAPTURE_BUSY and sets IRQ_STATUS bit 1 once it
reaches the ``hclk`` side. Until then, reads of either capture SRAM get ERROR.

Long capture
------------

``dpd_top_c512`` has a capture depth N of 256 or 512 words, which the
CAPTURE_DEPTH register selects. Each capture SRAM of the base is one of a pair:
words 0 to 255 are held in the first and words 256 to 511 in the second, and
only one SRAM of a pair is enabled in a cycle, whether it is written or read.

=============== =============== ====== =====================================================
Address         Name            Access Contents
=============== =============== ====== =====================================================
0x0024          CAPTURE_DEPTH   R/W    0x100 for N = 256, 0x200 for N = 512
0x1800-0x1FFF   ADC_CAPTURE     R      words 256 to 511, word w at 0x1000 + 8w, as below 256
0x4000-0x5FFF   CODE_CAPTURE    R      words 256 to 511, word w at 0x2000 + 32w + 4i
=============== =============== ====== =====================================================

A word write to CAPTURE_DEPTH selects N = 512 when bit 9 of the data is 1 and
N = 256 when it is 0, and the other bits are ignored. It follows the rules of
CAPTURE_DELAY: it gets ERROR while CAPTURE_BUSY is 1 or COMPUTE_READY is 0,
and as a byte or halfword write, and a capture uses the N that the register
holds when its CAPTURE write gets OKAY. ``hresetn`` returns it to 0x100 and
``rst_n`` keeps it. Reads of the new capture words follow the rules of the
base's capture words: ERROR while CAPTURE_BUSY is 1 or COMPUTE_READY is 0,
otherwise wait states as in Transfers and OKAY.

A capture of depth N writes words 0 to N - 1 of both captures by the rules of
Capture, with 256 replaced by N:

- word w of the code capture holds the vector that was on ``code_in`` in the
  cycle before edge n0 + w, and word w of the ADC capture holds the
  ``obs_valid`` and ``obs_data`` of the cycle before edge n0 + 16 + D + w;
- the capture enable rises at edge e = n0 - 16 and falls at edge
  n0 + N + 17 + D, and frame strobes sampled from edge e to edge
  n0 + N + 16 + D are dropped and counted in DROP_COUNT, while one sampled at
  edge e - 1 or n0 + N + 17 + D is judged by the other rules alone;
- the capture completes when ADC word N - 1 has been written, which clears
  CAPTURE_BUSY and sets IRQ_STATUS bit 1 as in the base;
- a reset ends a capture as in Resets, whatever its depth.

At N = 256, ``dpd_top_c512`` behaves as ``dpd_top`` cycle for cycle at every
port for every access that the base defines, except that ID bit 15 reads 1,
and words 256 to 511 keep their contents. A capture at N = 256 after one
at N = 512 therefore leaves the second half of the previous capture in words
256 to 511. Neither SRAM of a pair is cleared, and the words of a capture
that a reset ends follow Resets.

Firmware written for ``dpd_top`` runs unchanged on ``dpd_top_c512``, since the
depth resets to 256, unless it compares the whole of ID with the base's value,
reads bits 15:8 of ID as the version (they read 0x83 on ``dpd_top_c512``), or
relies on ERROR at the new addresses. It can tell the products apart by ID
bit 15 and should take the version from bits 14:8.

Transfers
---------

A transfer is taken in the cycle in which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. IDLE and BUSY transfers and cycles without
``ahb_hsel`` get OKAY with no wait state and have no effect. An ERROR
response takes two cycles, the first with ``ahb_hreadyout`` low, as AHB-Lite
requires, and the transfer has no effect.

=============================================== ================================================ =================================
Transfer                                        Wait states                                      Response
=============================================== ================================================ =================================
read or write of ID, STATUS, CAPTURE,           none                                             OKAY, or ERROR as listed below
IRQ_STATUS, IRQ_ENABLE, CAPTURE_DELAY,
CAPTURE_DEPTH, and a read of LOAD
write of LOAD                                   one, or none when the transfer gets ERROR for    OKAY, or ERROR as listed below
                                                its size, LOAD_BUSY or COMPUTE_READY at the
                                                edge that takes it
write of a bank word                            none                                             OKAY, or ERROR as listed below
read of a bank word, a capture word,            6 to 8, and at most one more while the loader    OKAY, or ERROR as listed below
DROP_COUNT or SWAP_COUNT                        reads the same bank
=============================================== ================================================ =================================

A LOAD write takes one wait state because its set field, which decides
between OKAY and ERROR, arrives with the write data. A register read returns
the value that the register holds in the data phase, after the edge that
takes the transfer. Any ``ahb_hsize`` up to word is accepted for reads, which
return the whole aligned 32-bit word. Writes to a bank honour the byte lanes
of a byte or halfword write, and every other write must be a word write.

ERROR responses
~~~~~~~~~~~~~~~

- any address that is not in the map;
- ``ahb_hsize`` above word, or an address that is not aligned to the size;
- a write to ID, STATUS, DROP_COUNT, SWAP_COUNT or a capture SRAM;
- a byte or halfword write to a register;
- a LOAD write with a set of 3, or while LOAD_BUSY is 1, or while COMPUTE_READY
  is 0;
- a CAPTURE write while CAPTURE_BUSY is 1 or COMPUTE_READY is 0;
- a CAPTURE_DELAY or CAPTURE_DEPTH write while CAPTURE_BUSY is 1 or
  COMPUTE_READY is 0;
- a write to a word of the bank and set of a running load (LOAD_BUSY is 1, and
  the word lies in the set named by LOAD_BANK and LOAD_SET);
- a read of a bank word, DROP_COUNT or SWAP_COUNT while COMPUTE_READY is 0;
- a read of a capture SRAM while CAPTURE_BUSY is 1 or COMPUTE_READY is 0;
- a read that is waiting when the compute side enters reset.

Requests that meet
------------------

=========================================================== ==============================================================
Case                                                        Outcome
=========================================================== ==============================================================
write to the bank and set under load                        ERROR, nothing written; the load sends the old contents
write to another set, or the other bank, during a load      written; the load is unaffected
write immediately after the LOAD write, to the loaded set   ERROR: the lock is taken in the cycle that accepts LOAD
read of a bank during a load                                served; the loader has priority on the read port, the
                                                            read waits for a free cycle and returns the stored word
read of a capture SRAM during a capture                     ERROR
write of a bank word, then a read of it                     the read returns the written data
LOAD while a load is running                                ERROR
CAPTURE while a capture is running                          ERROR
CAPTURE_DELAY write while a capture is running              ERROR, and neither D nor the running capture changes
CAPTURE, then a CAPTURE_DELAY write in the next transfer    ERROR: CAPTURE_BUSY is set in the cycle that takes CAPTURE
CAPTURE_DELAY write, then CAPTURE in the next transfer      the capture uses the D just written
CAPTURE_DELAY write during a load                           written; the load is unaffected
LOAD and CAPTURE running together                           both run; the loaded set stays on standby until the first
                                                            strobe accepted after the capture
frame strobe during a load                                  dropped and counted
frame strobe from edge e to edge e + 288 + D of a capture   dropped and counted
frame strobe within 15 edges after an accepted one          dropped and counted
strobes 16 or more edges apart                              each accepted
a load that is taken while a swap window runs               the loader waits for the window to end
a strobe sampled at edge L - 1 (see Frame strobe and swap)  the strobe is accepted; the load waits for its window
a write of 1 to an IRQ_STATUS bit ending as its completion  the bit stays set
arrives
=========================================================== ==============================================================

Resets
------

Both resets are synchronised, assertion and release alike, so each takes effect
two or three edges of its clock after the pin changes. Each must be held low for
at least 12 ns with both clocks running.

======================= ====================================================================================
Event                   What is seen
======================= ====================================================================================
``hresetn`` low         ``ahb_hreadyout`` 1, ``ahb_hresp`` OKAY, ``ahb_hrdata`` 0, ``irq`` 0; every
                        ``hclk`` register of the map returns to its reset value, while DROP_COUNT and
                        SWAP_COUNT, which are on ``clk``, keep counting; a running load stops, leaving the
                        tiles' standby sets partly written; a running capture stops; a waiting read is
                        abandoned. The active sets and ``code_out`` are not affected.
``hresetn`` rises       transfers taken at the first two ``hclk`` edges after the rise are ignored (OKAY,
                        read data 0); one taken at the third edge is ignored or served, depending on where
                        the rise falls in the cycle; from the fourth edge on the slave works
``rst_n`` low           both coefficient sets of every tile become the unity set; a running load or capture
                        stops; DROP_COUNT and SWAP_COUNT clear; COMPUTE_READY falls and every access to a
                        ``clk``-side resource gets ERROR; a read that is waiting when the reset reaches the
                        ``hclk`` side ends with ERROR, while one whose data has already crossed ends with
                        OKAY. COMPUTE_READY falls two or three ``hclk`` edges after the ``clk`` side enters
                        reset at edge r + 1, where r is the first ``clk`` edge that samples ``rst_n`` low,
                        and LOAD_BUSY, CAPTURE_BUSY and the load lock clear one ``hclk`` edge later. A LOAD
                        whose wait state ends, or a CAPTURE that is taken, at or before the ``hclk`` edge at
                        which COMPUTE_READY falls gets OKAY and is ended by the reset, and it sets no
                        IRQ_STATUS bit if it has not completed on the ``clk`` side by edge r - 2. One that
                        completed by then sets its bit, and one that completes at edge r - 1 may or may not.
                        A LOAD taken at that ``hclk`` edge gets ERROR after its wait state. Register, bank
                        and IRQ state on ``hclk`` is kept.
``rst_n`` rises         the tile reset ends at ``clk`` edge r + 34, where r is the first edge that samples
                        ``rst_n`` high (one edge later when the synchroniser resolves late); frame strobes
                        sampled before edge r + 34 are ignored and later ones are judged by the other rules;
                        COMPUTE_READY rises two or three ``hclk`` edges after edge r + 34, and until then
                        ``clk``-side accesses get ERROR
======================= ====================================================================================

A load or capture that a reset ends sets no IRQ_STATUS bit. COMPUTE_READY
lags the compute side by two or three ``hclk`` edges, so an ``rst_n`` pulse
that starts as the previous tile reset ends may show COMPUTE_READY at 1 for
one ``hclk`` cycle. ``hresetn`` returns CAPTURE_DELAY to 0 and does not change
COMPUTE_READY. ``rst_n`` keeps CAPTURE_DELAY, as it keeps IRQ_STATUS,
IRQ_ENABLE, LOAD_BANK and LOAD_SET.
Reset values: IRQ_STATUS 0, IRQ_ENABLE 0, LOAD_BANK and LOAD_SET 0,
CAPTURE_DELAY 0, counters 0. The bank and capture SRAMs are not cleared by
either reset.

A capture that either reset ends stops at the ``clk`` edge s at which its
capture enable falls, and neither capture SRAM is written at edge s or later,
whatever N and D. For ``rst_n``, s = r + 2, where r is the first edge that
samples ``rst_n`` low. For ``hresetn``, s = k + 2, where h is the first
``hclk`` edge that samples ``hresetn`` low and k is the first ``clk`` edge
after ``hclk`` edge h + 1. A ``clk`` edge that nearly coincides with ``hclk``
edge h + 1 may be taken on either side of it by the synchroniser, so s can
then be one edge later. With c = s - n0 - 18, code words 0 to c - 1 (all N
words if c exceeds N) and ADC words 0 to c - D - 1 hold the new capture, and
every other word keeps its old contents. In a cut code window the last code
word written therefore holds the vector sampled at edge s - 19, and in a cut
ADC window the last ADC word holds the sample of edge s - 3.

A load that ``hresetn`` ends stops at the same edge s. The load words that
left the top before edge s are in the tiles' standby sets, and no later word
is (*Ibarra-DPD specification*, Loader, gives the edge of each word).

A bank write lands only if ``hresetn`` is still high at the ``hclk`` edge that
takes its transfer. A write taken at a later edge is lost, even where it gets
OKAY, because the bank's write port is idle once the fabric reset is asserted.

Scan and memories
-----------------

A scan test sets ``test_mode`` to 1 for its whole length, so that each reset
pin drives its domain's reset directly, and raises ``scan_en`` for each shift.
While ``scan_en`` is 1 the SRAMs (four, or six in ``dpd_top_c512``) are idle: their enables are low and their
clocks are stopped, whatever the shifted registers hold. A shift therefore
never changes their contents, and they draw no clock power in shift. The SRAMs
are also idle at every edge at which the reset of their port is asserted.

===================================== ==========================================================
Sequence                              SRAM contents
===================================== ==========================================================
shift alone (``scan_en`` 1)           unchanged
end of shift with both resets held    unchanged, since the first edges after the shift see
low from before ``scan_en`` falls     the resets
capture cycles with the resets high   undefined: the shifted registers may read and write any
                                      word of any SRAM
===================================== ==========================================================

``scan_en`` changes within 0 to 2.0 ns after the edges of both clocks, as
the other inputs do in shift, and it first rises with both reset pins low or
with no transfer in progress, since a transfer that it cuts is lost.

After reset, every ``scan_out`` bit is known before the first shift edge and
at the first eight shift edges of its chain's clock, once the last tile has
left reset (51 ``clk`` cycles after ``rst_n`` rises) and provided ``code_in``
and the other inputs are driven to known values from the start of the reset.
Later bits of the first unload may still be unknown, since many registers
have no reset, and a pattern set masks them. Releases 2.1 and 2.2 showed
unknown values on ``scan_out[17]``, and on ``scan_out[1]`` and
``scan_out[2]``, at some of the first eight shift edges. Release 2.3 also
sets the tiles' capture enable and runs the capture deskew while the tiles
are held in reset, and keeps the load bus at zero between words, so the
tiles' ``capt_out`` and ``coef_out`` change then. No capture SRAM is written
and no coefficient is loaded.

A chain flush or any test that only shifts, ended with the resets held, leaves
the banks and capture SRAMs as they were. After a test with capture cycles the
coefficient banks must be written again and the capture SRAMs hold no capture.
