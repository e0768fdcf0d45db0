module pnc_sram_2048x39 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        hold,
    input  logic        ce,
    input  logic        we,
    input  logic [10:0] addr,
    input  logic [23:0] wdata,
    output logic [23:0] rdata
);

    logic        gated_clk;
    logic        request_ce;
    logic        request_we;
    logic [10:0] request_addr;
    logic [23:0] request_wdata;
    logic [10:0] read_addr;
    logic        macro_ce;
    logic        macro_we;
    logic [10:0] macro_addr;
    logic [38:0] macro_rdata;
    logic [23:0] capture;

    pnc_clock_gate u_gate (
        .clk         (clk),
        .enable      (~hold),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // request stage
    always_ff @(posedge gated_clk) begin
        request_ce    <= ce;
        request_we    <= we;
        request_addr  <= addr;
        request_wdata <= wdata;
        read_addr     <= request_addr;
    end

    // A held port repeats the read that produced the word now on rd_out, so
    // the macro output is restored on every held edge. read_addr is the
    // address of that read.
    assign macro_ce   = request_ce | hold;
    assign macro_we   = request_we & ~hold;
    assign macro_addr = hold ? read_addr : request_addr;

    fakeram7_2048x39 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   ({15'd0, request_wdata}),
        .rd_out  (macro_rdata)
    );

    // capture stage
    always_ff @(posedge gated_clk) begin
        capture <= macro_rdata[23:0];
    end

    assign rdata = capture;

endmodule
