module pnc_sram_256x64 (
    input  logic        clk,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic        request_ce;
    logic        request_we;
    logic [7:0]  request_addr;
    logic [63:0] request_wdata;
    logic [63:0] macro_rdata;
    logic [63:0] capture;

    // request stage
    always_ff @(posedge clk) begin
        request_ce    <= ce;
        request_we    <= we;
        request_addr  <= addr;
        request_wdata <= wdata;
    end

    fakeram_256x64 u_macro (
        .clk     (clk),
        .ce_in   (request_ce),
        .we_in   (request_we),
        .addr_in (request_addr),
        .wd_in   (request_wdata),
        .rd_out  (macro_rdata)
    );

    // capture stage
    always_ff @(posedge clk) begin
        capture <= macro_rdata;
    end

    assign rdata = capture;

endmodule
