module pnc_fabric_reset (
    input  logic hclk,
    input  logic hresetn,
    input  logic test_mode,
    output logic fabric_reset
);

    logic meta_q;
    logic sync_q;

    // An assertion of hresetn can come at any time, so it reaches the fabric
    // only through two flops. The release comes after an hclk edge and is
    // timed as an AHB input, so it acts at once and clears both stages at the
    // next edge, and the first transfer after it is served.
    always_ff @(posedge hclk) begin
        meta_q <= ~hresetn;
        sync_q <= meta_q & ~hresetn;
    end

    assign fabric_reset = test_mode ? ~hresetn : sync_q & ~hresetn;

endmodule
