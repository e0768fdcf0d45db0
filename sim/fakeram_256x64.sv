module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS = 64;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output logic [BITS-1:0]       rd_out;
    input  logic [ADDR_WIDTH-1:0] addr_in;
    input  logic                  we_in;
    input  logic [BITS-1:0]       wd_in;
    input  logic                  clk;
    input  logic                  ce_in;

    logic [BITS-1:0] mem [0:WORD_DEPTH-1];

    // x^64 + x^63 + x^61 + x^60 + 1
    logic [63:0] garbage = 64'h9e37_79b9_7f4a_7c15;

    always_ff @(posedge clk) begin
        garbage <= {garbage[62:0], garbage[63] ^ garbage[62] ^ garbage[60] ^ garbage[59]};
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
