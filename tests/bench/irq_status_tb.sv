`timescale 1ns/1ps

// IRQ_STATUS is cleared only by an accepted word write to it, bit by bit where the
// write data holds 1 (Ibarra-DPD interface, Register map and Transfers). The
// bench sets both bits and, with all ones on the write data bus, drives a read
// of IRQ_STATUS, IDLE and BUSY cycles and another slave's transfers at its
// address, byte and halfword writes to it that get ERROR, and a bank write and
// read at an address with the same bits 4:2, checking irq and IRQ_STATUS after
// each; then it clears the bits one at a time by word writes.
module irq_status_tb;

    // without the define, dpd_top
`ifdef DPD_TOP_C512
    localparam bit PRODUCT_LONG = 1;
`else
    localparam bit PRODUCT_LONG = 0;
`endif

`include "tests/bench/dpd_bench_stimulus.svh"
`include "tests/bench/dpd_bench_ahb.svh"
`include "tests/bench/dpd_bench_capture.svh"
`include "tests/bench/dpd_bench_runs.svh"
`include "tests/bench/dpd_bench_start.svh"

`include "tests/bench/dpd_bench_dut.svh"

    // bank 0 word 2, low half: the bank address whose bits 4:2 are IRQ_STATUS's
    localparam logic [15:0] BANK_ALIAS = 16'h0810;

    // The bits that IRQ_STATUS must hold, and the irq that they give with both
    // enabled. The write data bus is set to zero for the check, so that the
    // check's own read of IRQ_STATUS can't clear a bit, and back to all ones.
    task automatic expect_status(input string what, input logic [1:0] bits);
        logic [31:0] value;
        ahb_hwdata = '0;
        hclk_cycles(1);
        if (irq !== |bits)
            fail($sformatf("after %s, irq is %b with IRQ_STATUS 0x%0h expected and both bits enabled", what, irq,
                           bits));
        rd_get(IRQ_STATUS_ADDR, value);
        if (value !== 32'(bits))
            fail($sformatf("after %s, IRQ_STATUS reads 0x%08h, 0x%08h expected", what, value, 32'(bits)));
        $display("irq status: after %s, IRQ_STATUS 0x%0h and irq %b", what, value, irq);
        ahb_hwdata = '1;
    endtask

    task automatic status_hold_run();
        int command_edge;
        int clear_edge;

        // both bits set: a load completed and a capture completed, both enabled
        write_set(1, 0, 0);
        wr(IRQ_ENABLE_ADDR, 32'h3);
        rd(IRQ_ENABLE_ADDR, 32'h3);
        start_load(0, 0);
        wait_load_done();
        start_capture(command_edge);
        wait_capture_done(clear_edge);
        expect_status("a load and a capture completed", 2'b11);
        ahb_hwdata = '1;

        // a read of IRQ_STATUS, which returns both bits in its data phase
        op(IRQ_STATUS_ADDR, 0, 0, OKAY, 32'h3, '1);
        go();
        expect_status("a read of IRQ_STATUS with all ones on the write data", 2'b11);

        // IDLE and BUSY cycles that show the IRQ_STATUS address as a write
        op(IRQ_STATUS_ADDR, 1, 32'hFFFF_FFFF, ANY, 0, 0, 3'd2, IDLE);
        op(IRQ_STATUS_ADDR, 1, 32'hFFFF_FFFF, ANY, 0, 0, 3'd2, BUSY);
        op(ID_ADDR, 0, 0, ANY, 0, 0, 3'd2, IDLE);
        go();
        expect_status("IDLE and BUSY writes to IRQ_STATUS", 2'b11);

        // another slave's write at the same address, with wait states, while
        // hsel is low
        op(IRQ_STATUS_ADDR, 1, 32'hFFFF_FFFF, ANY, 0, 0, 3'd2, NONSEQ, 0, 3);
        go();
        expect_status("another slave's write at 0x0010", 2'b11);

        // a write to IRQ_STATUS held in its address phase by another slave's wait
        // states, then taken with a write data of zero
        op(BANK_ALIAS, 0, 0, ANY, 0, 0, 3'd2, NONSEQ, 0, 4);
        op(IRQ_STATUS_ADDR, 1, 32'h0);
        go();
        expect_status("a write of 0 to IRQ_STATUS held by another slave's wait states", 2'b11);

        // byte and halfword writes, which get ERROR
        op(IRQ_STATUS_ADDR, 1, 32'hFFFF_FFFF, ERROR, 0, 0, 3'd0);
        go();
        expect_status("a byte write of all ones to IRQ_STATUS, which gets ERROR", 2'b11);
        op(IRQ_STATUS_ADDR, 1, 32'hFFFF_FFFF, ERROR, 0, 0, 3'd1);
        go();
        expect_status("a halfword write of all ones to IRQ_STATUS, which gets ERROR", 2'b11);

        // a bank word at the aliasing address, written and read back
        wr(BANK_ALIAS, 32'hFFFF_FFFF);
        expect_status("a bank write of all ones at 0x0810", 2'b11);
        op(BANK_ALIAS, 0, 0, OKAY, 32'hFFFF_FFFF, '1);
        go();
        expect_status("a bank read at 0x0810 with all ones on the write data", 2'b11);

        // writes to IRQ_STATUS: 0 clears nothing, then one bit at a time
        wr(IRQ_STATUS_ADDR, 32'h0);
        expect_status("a write of 0 to IRQ_STATUS", 2'b11);
        wr(IRQ_STATUS_ADDR, 32'h1);
        expect_status("a write of 1 to IRQ_STATUS", 2'b10);
        wr(IRQ_STATUS_ADDR, 32'hFFFF_FFFE);
        expect_status("a write of 0xFFFFFFFE to IRQ_STATUS", 2'b00);

        wr(IRQ_ENABLE_ADDR, 32'h0);
        ahb_hwdata = '0;
        swap_and_settle(30);
        check_counts();
    endtask

    // main

    initial begin
        bench_begin("status_hold", 20000.0);
        powered = 1;
    end

    initial begin
        wait (powered);
        case (test_name)
            "status_hold": status_hold_run();
            default: fail({"unknown test ", test_name});
        endcase
        clk_cycles(16);
        finish_run();
    end

endmodule
