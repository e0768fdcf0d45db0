module pnc_est_load (
    input  logic         clk,
    input  logic         core_reset,
    input  logic         est_valid,
    input  logic         est_last,
    input  logic [63:0]  est_data,
    output logic         est_ready,
    input  logic         config_valid,
    input  logic [23:0]  config_loading,
    input  logic [4:0]   config_count0,
    input  logic [4:0]   config_count1,
    input  logic [191:0] config_start0,
    input  logic [191:0] config_start1,
    output logic         est_mem_ce,
    output logic         est_mem_we,
    output logic [7:0]   est_mem_addr,
    output logic [63:0]  est_mem_wdata,
    input  logic         gram_est_request,
    output logic         est_grant,
    input  logic         gram_est_rd_en,
    input  logic [7:0]   gram_est_rd_addr,
    input  logic         bind_request,
    output logic         bind_valid,
    output logic         bind_half,
    input  logic         release_request,
    input  logic         release_half,
    input  logic         gram_half,
    output logic [23:0]  half_loading,
    output logic [4:0]   half_count0,
    output logic [4:0]   half_count1,
    output logic [191:0] half_start0,
    output logic [191:0] half_start1,
    output logic         event_est_framing
);

  // half bookkeeping
  logic       latest_valid;
  logic       latest_half;
  logic [1:0] bound_count [2];
  logic [1:0] half_free;

  assign half_free[0] = !(latest_valid && !latest_half) && bound_count[0] == 2'd0;
  assign half_free[1] = !(latest_valid && latest_half) && bound_count[1] == 2'd0;

  // load progress
  logic [6:0] word_count;
  logic       loading;
  logic       discarding;
  logic       load_half;
  logic       word_half;
  logic       accept;
  logic       store;

  assign word_half = loading ? load_half : !half_free[0];
  assign est_ready = !core_reset && config_valid && !gram_est_request &&
                     (loading || discarding || half_free != 2'b00);
  assign accept = est_valid && est_ready;
  assign store = accept && !discarding;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      word_count <= '0;
      loading <= 1'b0;
      discarding <= 1'b0;
      latest_valid <= 1'b0;
      event_est_framing <= 1'b0;
    end else begin
      event_est_framing <= 1'b0;
      if (accept) begin
        if (discarding) begin
          if (est_last) begin
            discarding <= 1'b0;
            event_est_framing <= 1'b1;
          end
        end else if (word_count == 7'd127) begin
          word_count <= '0;
          loading <= 1'b0;
          if (est_last) begin
            latest_valid <= 1'b1;
            latest_half <= word_half;
          end else begin
            discarding <= 1'b1;
          end
        end else if (est_last) begin
          word_count <= '0;
          loading <= 1'b0;
          event_est_framing <= 1'b1;
        end else begin
          word_count <= word_count + 7'd1;
          loading <= 1'b1;
          load_half <= word_half;
        end
      end
    end
  end

  // slot references
  for (genvar half = 0; half < 2; half++) begin : g_bound
    logic bind_here;
    logic release_here;

    assign bind_here = bind_request && latest_valid && latest_half == half[0];
    assign release_here = release_request && release_half == half[0];

    always_ff @(posedge clk) begin
      if (core_reset)
        bound_count[half] <= '0;
      else if (bind_here && !release_here)
        bound_count[half] <= bound_count[half] + 2'd1;
      else if (release_here && !bind_here)
        bound_count[half] <= bound_count[half] - 2'd1;
    end

    always_ff @(posedge clk) begin
      if (!core_reset && release_here && !bind_here)
        a_release_bound: assert (bound_count[half] != 2'd0);
      if (!core_reset && bind_here)
        a_bind_limit: assert (bound_count[half] != 2'd3);
    end
  end

  assign bind_valid = latest_valid;
  assign bind_half = latest_half;

  // configuration bound with each complete load
  logic [23:0]  copy_loading [2];
  logic [4:0]   copy_count0 [2];
  logic [4:0]   copy_count1 [2];
  logic [191:0] copy_start0 [2];
  logic [191:0] copy_start1 [2];

  logic copy_pending;
  logic copy_half;

  // The copy follows the last word by one cycle, so the estimate port does
  // not drive the enables of the copy registers. No slot bound to the half
  // can reach its Gram reads before then.
  always_ff @(posedge clk) begin
    if (core_reset)
      copy_pending <= 1'b0;
    else
      copy_pending <= store && word_count == 7'd127 && est_last;
  end

  always_ff @(posedge clk) begin
    copy_half <= word_half;
  end

  always_ff @(posedge clk) begin
    if (copy_pending) begin
      copy_loading[copy_half] <= config_loading;
      copy_count0[copy_half] <= config_count0;
      copy_count1[copy_half] <= config_count1;
      copy_start0[copy_half] <= config_start0;
      copy_start1[copy_half] <= config_start1;
    end
  end

  assign half_loading = copy_loading[gram_half];
  assign half_count0 = copy_count0[gram_half];
  assign half_count1 = copy_count1[gram_half];
  assign half_start0 = copy_start0[gram_half];
  assign half_start1 = copy_start1[gram_half];

  // memory port, the gram reads only while est_ready is held low
  assign est_grant = gram_est_request;
  assign est_mem_ce = est_grant ? gram_est_rd_en : store;
  assign est_mem_we = !est_grant && store;
  assign est_mem_addr = est_grant ? gram_est_rd_addr : {word_half, word_count};
  assign est_mem_wdata = est_data;

  always_ff @(posedge clk) begin
    if (!core_reset && gram_est_rd_en)
      a_grant_read: assert (est_grant);
  end

endmodule
