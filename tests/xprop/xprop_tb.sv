`timescale 1ns / 1ps

module xprop_tb;

  logic clk = 0, hclk = 0;
  logic rst_n = 0, hresetn = 0;

  wire fft0_ready, fft1_ready, est_ready;
  wire dm_valid, dm_first, dm_last;
  wire [47:0] dm_data;
  wire [31:0] hrdata;
  wire hreadyout, hresp;
  wire [7:0] scan_out;

  kromeriz_pnc dut (
    .clk (clk), .hclk (hclk), .rst_n (rst_n), .hresetn (hresetn),
    .fft0_valid (1'b0), .fft0_ready (fft0_ready), .fft0_first (1'b0), .fft0_symbol (4'd0),
    .fft0_re (12'd0), .fft0_im (12'd0),
    .fft1_valid (1'b0), .fft1_ready (fft1_ready), .fft1_first (1'b0), .fft1_symbol (4'd0),
    .fft1_re (12'd0), .fft1_im (12'd0),
    .est_valid (1'b0), .est_ready (est_ready), .est_last (1'b0), .est_data (64'd0),
    .dm_valid (dm_valid), .dm_ready (1'b1), .dm_first (dm_first), .dm_last (dm_last), .dm_data (dm_data),
    .hsel (1'b0), .haddr (12'd0), .htrans (2'b00), .hwrite (1'b0), .hsize (3'b010), .hwdata (32'd0),
    .hready (1'b1), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out)
  );

  always #0.4445 clk = ~clk;
  always #1.25 hclk = ~hclk;

  bit checking = 0;
  int failures = 0;

  task automatic check(input string name, input logic value);
    if (checking && (value === 1'bx || value === 1'bz)) begin
      failures++;
      if (failures <= 10) $display("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge clk) begin
    check("fft0_ready", fft0_ready);
    check("fft1_ready", fft1_ready);
    check("est_ready", est_ready);
    check("dm_valid", dm_valid);
    check("dm_first", dm_first);
    check("dm_last", dm_last);
  end

  always @(negedge hclk) begin
    check("hreadyout", hreadyout);
    check("hresp", hresp);
  end

  // checks start once both resets have been held for several cycles of their clocks
  initial begin
    repeat (12) @(negedge hclk);
    checking = 1;
    repeat (20) @(negedge clk);
    hresetn = 1;
    @(posedge clk);
    #0.25 rst_n = 1;
    repeat (3000) @(negedge clk);
    if (failures == 0) $display("XPROP PASS");
    else $display("XPROP FAIL %0d unknown control outputs", failures);
    $finish;
  end

endmodule
