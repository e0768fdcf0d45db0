module pnc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic reset_n
);

    logic meta_q;
    logic sync_q;

    // no asynchronous clear: assertion and release both wait for a clock edge
    always_ff @(posedge clk) begin
        meta_q <= rst_n;
        sync_q <= meta_q;
    end

    assign reset_n = test_mode ? rst_n : sync_q;

endmodule
