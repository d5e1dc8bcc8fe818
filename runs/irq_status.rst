The IRQ_STATUS bench
====================

A clear of IRQ_STATUS decoded from its address alone, with the accept, write
and register terms of the AHB slave's data-phase strobe bypassed::

    data_irq_status <= accepted && ahb_hwrite && in_registers || index == IRQ_STATUS;

was found at e6bcba6 to pass every test in CI. On a scratch copy of the RTL
with that line, the locked bench's twelve runs, the long capture's bench, the
lock-step, long-capture, capture series, coefficient set (base) and memory
benches all passed in the simulator, run outside the sign-off command; its
bench and mutant checks were not run on the copy. With that line, any cycle whose
``ahb_haddr`` bits 4:2 are IRQ_STATUS's, selected or not and whatever its
``ahb_htrans``, clears the bits that the write data bus holds in the next
cycle. The benches drive the write data bus only in write data phases and
leave it, whenever such a cycle comes with an IRQ_STATUS bit set, at a value
whose bits 1:0 are zero, so no output showed the clear.

The bench
---------

``tests/bench/irq_status_tb.sv`` has one run, ``status_hold``, on either
product (the define ``DPD_TOP_C512`` selects the long capture). It loads a
set and runs a capture with both IRQ_ENABLE bits set, so that both
IRQ_STATUS bits and ``irq`` are high, and then, with all ones on the write
data bus, drives:

- a read of IRQ_STATUS, which must return 0x3;
- IDLE and BUSY cycles that show IRQ_STATUS as a write;
- another slave's write at 0x0010 with three wait states, ``ahb_hsel`` low;
- a write to IRQ_STATUS held in its address phase by another slave's four
  wait states, then taken with write data 0;
- byte and halfword writes of all ones to IRQ_STATUS, which get ERROR;
- a bank write of all ones at 0x0810, whose bits 4:2 are IRQ_STATUS's, and
  a read of it back.

After each it sets the write data bus to zero, checks ``irq`` and reads
IRQ_STATUS, both of which must show 0x3. Then word writes of 0, 1 and
0xFFFFFFFE must leave 0x3, 0x2 and 0x0, with ``irq`` falling only at the
last. A swap and the two counters end the run. The rule that the bench
checks is in *Ibarra-DPD interface*, Register map and Transfers, which now
say it in words: IRQ_STATUS is cleared only by a word write to it that gets
OKAY, or by ``hresetn``, and IDLE and BUSY cycles and cycles without
``ahb_hsel`` have no effect.

``make irq-test`` runs it (``TOP=dpd_top_c512`` for the long capture), and
``make irq-bad`` plants the line above in a copy of the RTL through the
planted-fault macro; the run must fail there. Both are in ``make test`` and
in CI (steps ``irq``, ``irq_bad`` and ``c512_irq``), and the sign-off
configurations of the three tops list the bench as an extra bench. The
coefficient set bench now runs through the same make macro as this one.

Results at 1c50a77 on this machine, before run 53::

    PASS irq status status_hold: 0.5 s, 1762 clk edges                    (dpd_top)
    PASS irq status status_hold: 0.5 s, 1762 clk edges                    (dpd_top_c512)
    PASS irq status bad address_only: run status_hold failed on an IRQ_STATUS clear on the address alone
        BENCH FAIL status_hold: after a read of IRQ_STATUS with all ones on the write data, irq is 0 with
        IRQ_STATUS 0x3 expected and both bits enabled (996.370 ns, clk edge 1195)

The planted fault fails the same way on the long capture. ``make sets-test``
(both products) and ``make sets-bad`` gave the results they gave before the
coefficient set bench's recipe moved into the macro.

A like fault on IRQ_ENABLE's data-phase strobe (``|| index == IRQ_ENABLE``)
was planted in a scratch copy as a probe, not kept as a target: the
locked bench failed it in eight of its twelve runs (``ahb`` among them), the
long capture's bench in nine, and this bench at its first check.

Run 53
------

Run 53 is ``make signoff --record`` from a clean clone of 1c50a77 on this
machine, 100 minutes from an empty build folder. Every level passed, every
recorded figure was as before, and ``runs/signoff.csv`` and the pictures did
not change. The script ended with exit 0, so every own check and every
planted-bad-input target in it passed::

    SIGNOFF PASS dpd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_tile_s7: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dpd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpd_top_c512: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dpd_top_s7: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The base top's function groups::

    PASS  bench        16 of 16 items passed, 578 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 1580 s
            pass all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
            note: control: 95.0% by the design's own bench alone, which is what binds at a release

The tops' mutant figures are those of runs 51 and 51b, so the new bench
caught no drawn mutant that the other benches left: the base, the long
capture and the 7:1 top read 29, 28 and 29 of 30 over all logic and 20 of
20 in control (19 of 20 by the design's own bench).

Run 54
------

After run 53 the product-selecting ``dut`` instance of the IRQ_STATUS,
coefficient set and long capture's benches moved into one include
(``dpd_bench_dut.svh``), and the start-up that the IRQ_STATUS, coefficient
set and long-capture benches repeated into one task (``bench_begin`` in
``dpd_bench_start.svh``). Every planted-fault and bench target of these
benches passed with the same clk edge counts as before. Run 54 is the
sign-off command's lock, design, bench, gatesim, coverage and mutant groups
on the three tops at 32ccb4c, in run 53's clone on its build, each with its
own output folder and five threads, side by side. All passed with run 53's
figures; the long capture's groups::

    PASS  bench        16 of 16 items passed, 355 s
            note: the runs took 71 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 515 s
    PASS  gatesim      24 of 24 items passed, 629 s
    PASS  mutants      2 of 2 items passed, 915 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
            pass control: 100 % (at least 70), 20 of 20 caught (2 others proved equivalent, 2 set aside)

The base and the 7:1 top read 29 of 30 and 20 of 20, and every group of the
three passed (6 of 6 run). The layout groups were not run again at 32ccb4c:
no input of a layout, view or constraint changed after 1c50a77.

Not run or unchecked
--------------------

- The bench is an extra bench, so at a release it counts for neither
  coverage nor mutants, and sign-off's gate-level simulation does not run it;
  it has run on the RTL only.
- It checks the kinds of cycle listed above. Other addresses whose bits 4:2
  are IRQ_STATUS's (the capture SRAMs, unmapped addresses) and SEQ transfers
  are not driven at IRQ_STATUS's bits; the planted fault is caught at the
  first case, so the later cases have not been seen to fail on their own.
- No release run was made at these commits; run 52's release runs stand for
  release 3.1, whose configurations did not list this bench.
