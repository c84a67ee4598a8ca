// =============================================================================
// scan_tb.sv    Shift test through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_tb;

    `include "chains.svh"

    localparam real SHIFT_PERIOD = 10.0;
    localparam real TIMER_PHASE  = 3.7;
    localparam int  CHAIN_LIMIT  = 300;
    localparam int  REPORT_LIMIT = 4;
    localparam int  CODE_EDGES   = 32;

    // =========================================================================
    // Ports
    // =========================================================================

    logic        clk = 1'b0;
    logic        tclk = 1'b0;
    logic        rst_n = 1'b1;
    logic        trst_n = 1'b1;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [23:0] scan_in = '0;
    wire  [23:0] scan_out;

    logic        enq_valid = 1'b0;
    logic        enq_cfg = 1'b0;
    logic [19:0] enq_handle = '0;
    logic [15:0] enq_rank = '0;
    logic [15:0] enq_elig = '0;
    logic        gnt_valid = 1'b0;
    logic        gnt_sel = 1'b0;
    logic [15:0] time_gray = '0;
    wire         enq_ready;
    wire  [1:0]  adv_valid;
    wire  [19:0] adv_handle0;
    wire  [19:0] adv_handle1;
    wire         desc_valid;
    wire         desc_reply;
    wire  [19:0] desc_handle;
    wire  [31:0] desc_data;

    pifo dut (
        .clk         (clk),
        .tclk        (tclk),
        .rst_n       (rst_n),
        .trst_n      (trst_n),
        .enq_valid   (enq_valid),
        .enq_cfg     (enq_cfg),
        .enq_handle  (enq_handle),
        .enq_rank    (enq_rank),
        .enq_elig    (enq_elig),
        .enq_ready   (enq_ready),
        .adv_valid   (adv_valid),
        .adv_handle0 (adv_handle0),
        .adv_handle1 (adv_handle1),
        .gnt_valid   (gnt_valid),
        .gnt_sel     (gnt_sel),
        .desc_valid  (desc_valid),
        .desc_reply  (desc_reply),
        .desc_handle (desc_handle),
        .desc_data   (desc_data),
        .time_gray   (time_gray),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // =========================================================================
    // Clocks
    // =========================================================================

    // The timer clock runs at the same period and leads by an offset, so that
    // no edge of one domain lines up with the other. Where clk flops lead the
    // timer chain, its first tclk flop then takes the last clk flop's bit before
    // that flop shifts, as the later clk tree lets it in silicon.
    initial begin
        #(SHIFT_PERIOD);
        forever #(SHIFT_PERIOD / 2) clk = ~clk;
    end

    initial begin
        #(SHIFT_PERIOD - TIMER_PHASE);
        forever #(SHIFT_PERIOD / 2) tclk = ~tclk;
    end

    // =========================================================================
    // Shift stream
    // =========================================================================

    // A walking one in zeros and alternating bits, each two bits longer than
    // the chain, then a pseudo-random run that fills the chain at each of the
    // last CODE_EDGES edges.
    function automatic int stream_length(input int chain);
        return 3 * (CHAIN_LENGTH[chain] + 2) + CODE_EDGES;
    endfunction

    function automatic bit stream_bit(input int chain, input int index);
        int span;
        int offset;
        int unsigned mix;
        span = CHAIN_LENGTH[chain] + 2;
        if (index < 0 || index >= stream_length(chain))
            return 1'b0;
        if (index < span)
            return index == 0;
        offset = index - span;
        if (offset < span)
            return offset % 2 == 0;
        mix = (chain + 1) * 32'h9e37_79b9 ^ (index * 32'h85eb_ca6b);
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2c1b_3c6d;
        return mix[16];
    endfunction

    // =========================================================================
    // Checks
    // =========================================================================

    int errors [CHAIN_COUNT];
    int flop_errors [CHAIN_COUNT];

    function automatic void record_error(input int chain, input string text);
        if (errors[chain] < REPORT_LIMIT)
            $error("chain %0d: %s", chain, text);
        errors[chain]++;
    endfunction

    // After edge e the chain's last flop holds the bit shifted in at edge
    // e - length + 1, and flop p of the chain holds the bit of edge e - p,
    // inverted p + 1 times on the way through QN.
    function automatic bit flop_bit(input int chain, input int position, input int edge_count);
        return stream_bit(chain, edge_count - 1 - position) ^ ((position + 1) % 2);
    endfunction

    function automatic void check_flop(input int chain, input int position, input int edge_count,
                                       input logic value);
        logic expected;
        expected = flop_bit(chain, position, edge_count);
        if (value !== expected) begin
            if (flop_errors[chain] < REPORT_LIMIT)
                $error("chain %0d: flop %0d holds %b after edge %0d, expected %b",
                       chain, position, value, edge_count, expected);
            flop_errors[chain]++;
        end
    endfunction

    `include "flops.svh"

    // The flops are compared at each of the last CODE_EDGES edges of the
    // stream, which gives every flop a code of CODE_EDGES bits. The order of a
    // chain is proven only when no two of its flops share a code.
    function automatic void check_codes(input int chain);
        int first [int unsigned];
        int unsigned code;
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            code = 0;
            for (int k = 0; k < CODE_EDGES; k++)
                code[k] = flop_bit(chain, position, stream_length(chain) - CODE_EDGES + 1 + k);
            if (first.exists(code)) begin
                if (flop_errors[chain] < REPORT_LIMIT)
                    $error("chain %0d: flops %0d and %0d share the code %h, so their order is not checked",
                           chain, first[code], position, code);
                flop_errors[chain]++;
            end else begin
                first[code] = position;
            end
        end
    endfunction

    // =========================================================================
    // Shift by domain
    // =========================================================================

    task automatic shift_domain(input bit timer);
        int edges;
        int index;
        logic expected;
        edges = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            if (CHAIN_TIMER[chain] == timer && CHAIN_LENGTH[chain] + stream_length(chain) > edges)
                edges = CHAIN_LENGTH[chain] + stream_length(chain);

        // Inputs for edge 1
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            if (CHAIN_TIMER[chain] == timer)
                scan_in[chain] = stream_bit(chain, 0);

        for (int edge_count = 1; edge_count <= edges; edge_count++) begin
            if (timer)
                @(negedge tclk);
            else
                @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                if (CHAIN_TIMER[chain] != timer)
                    continue;
                index = edge_count - CHAIN_LENGTH[chain];
                if (index >= 0 && index < stream_length(chain)) begin
                    expected = stream_bit(chain, index) ^ CHAIN_INVERT[chain];
                    if (scan_out[chain] !== expected)
                        record_error(chain, $sformatf("scan_out is %b after edge %0d, expected %b (bit %0d)",
                                                      scan_out[chain], edge_count, expected, index));
                end
                if (edge_count > stream_length(chain) - CODE_EDGES && edge_count <= stream_length(chain))
                    check_flops(chain, edge_count);
                scan_in[chain] = stream_bit(chain, edge_count);
            end
        end
    endtask

    // =========================================================================
    // Run
    // =========================================================================

    initial begin
        int failed;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            errors[chain] = 0;
            flop_errors[chain] = 0;
            check_codes(chain);
        end

        fork
            shift_domain(1'b0);
            shift_domain(1'b1);
        join

        // Summary
        failed = 0;
        $display("chain  clock  length  invert  stream  port errors  flop errors  result");
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            bit bad;
            bad = errors[chain] != 0 || flop_errors[chain] != 0 || CHAIN_LENGTH[chain] > CHAIN_LIMIT;
            $display("%5d  %-5s  %6d  %6d  %6d  %11d  %11d  %s", chain,
                     CHAIN_TIMER[chain] ? "tclk" : "clk", CHAIN_LENGTH[chain], CHAIN_INVERT[chain],
                     stream_length(chain), errors[chain], flop_errors[chain], bad ? "FAIL" : "pass");
            if (CHAIN_LENGTH[chain] > CHAIN_LIMIT)
                $error("chain %0d holds %0d flops, limit %0d", chain, CHAIN_LENGTH[chain], CHAIN_LIMIT);
            failed += bad;
        end
        if (failed != 0)
            $error("scan shift: %0d of %0d chains failed", failed, CHAIN_COUNT);
        else
            $display("scan shift: all %0d chains passed", CHAIN_COUNT);
        $finish;
    end

endmodule
