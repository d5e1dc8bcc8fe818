`timescale 1ns/1ps

module ahb_slave_checker (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [1:0]  htrans,
    input  logic        hready,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata,
    input  logic        irq
);

    // sampling point half a nanosecond ahead of each rising edge
    localparam real SAMPLE_NS = 1.5;

    int  low_edges = 0;
    int  high_edges = 0;
    bit  armed = 0;
    bit  ours = 0;
    bit  error_first = 0;
    int  violations = 0;

    always @(negedge hclk) begin
        logic sample_hresetn;
        logic sample_hsel;
        logic [1:0] sample_htrans;
        logic sample_hready;
        logic sample_hreadyout;
        logic sample_hresp;
        logic [31:0] sample_hrdata;
        logic sample_irq;

        #(SAMPLE_NS);
        sample_hresetn = hresetn;
        sample_hsel = hsel;
        sample_htrans = htrans;
        sample_hready = hready;
        sample_hreadyout = hreadyout;
        sample_hresp = hresp;
        sample_hrdata = hrdata;
        sample_irq = irq;

        if (armed) begin
            no_unknown_outputs: assert (!$isunknown({sample_hreadyout, sample_hresp, sample_irq}))
                else $error("ahb: unknown HREADYOUT, HRESP or irq after reset");
            no_unknown_data: assert (!(sample_hreadyout && !sample_hresp && $isunknown(sample_hrdata)))
                else $error("ahb: unknown HRDATA while HREADYOUT is high");
        end

        // held fabric reset: idle outputs
        if (armed && low_edges >= 3) begin
            reset_outputs: assert (sample_hreadyout === 1'b1 && sample_hresp === 1'b0
                                   && sample_hrdata === 32'd0 && sample_irq === 1'b0)
                else $error("ahb: outputs in fabric reset are %b %b %h %b",
                            sample_hreadyout, sample_hresp, sample_hrdata, sample_irq);
        end

        // response shape, away from reset edges
        if (armed && high_edges >= 4) begin
            if (error_first)
                error_second_cycle: assert (sample_hresp === 1'b1 && sample_hreadyout === 1'b1)
                    else $error("ahb: ERROR not held for its second cycle");
            else if (sample_hresp === 1'b1)
                error_starts_low: assert (sample_hreadyout === 1'b0)
                    else $error("ahb: ERROR response without its first, waiting cycle");
            if (!ours)
                idle_no_wait: assert (sample_hreadyout === 1'b1 && sample_hresp === 1'b0)
                    else $error("ahb: wait state or ERROR without a transfer to the slave");
        end

        @(posedge hclk);
        if (!sample_hresetn) begin
            low_edges = low_edges + 1;
            high_edges = 0;
            if (low_edges >= 3)
                armed = 1;
            ours = 0;
            error_first = 0;
        end else begin
            low_edges = 0;
            high_edges = high_edges + 1;
            error_first = sample_hresp === 1'b1 && sample_hreadyout === 1'b0;
            if (sample_hready)
                ours = sample_hsel && sample_htrans[1];
        end
    end

endmodule
