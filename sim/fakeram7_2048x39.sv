module fakeram7_2048x39 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 39;
    parameter WORD_DEPTH = 2048;
    parameter ADDR_WIDTH = 11;

    output logic [BITS-1:0]       rd_out;
    input  logic [ADDR_WIDTH-1:0] addr_in;
    input  logic                  we_in;
    input  logic [BITS-1:0]       wd_in;
    input  logic                  clk;
    input  logic                  ce_in;

    logic [BITS-1:0] mem [0:WORD_DEPTH-1];

    // x^39 + x^35 + 1
    logic [38:0] garbage = 39'h5a_c3a5_1e97;

    always_ff @(posedge clk) begin
        garbage <= {garbage[37:0], garbage[38] ^ garbage[34]};
    end

    // a disabled cycle returns a changing value, never the last word
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= garbage[BITS-1:0];
        end
    end

endmodule
