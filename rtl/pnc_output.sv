module pnc_output #(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  test_enable,
    // demapper
    input  logic                  dm_ready,
    output logic                  dm_valid,
    output logic                  dm_first,
    output logic                  dm_last,
    output logic [LANES*24-1:0]   dm_data,
    // sweep
    output logic                  advance,
    input  logic                  result_valid,
    input  logic                  result_first,
    input  logic                  result_last,
    input  logic [LANES-1:0]      result_saturated,
    input  logic [LANES*24-1:0]   result_data,
    // events, one pulse each
    input  logic                  event_singular,
    input  logic                  event_est_framing,
    input  logic                  event_chunk_range,
    input  logic [1:0]            event_fft_framing,
    input  logic                  event_layer_align,
    input  logic                  event_no_estimate,
    // status
    output logic [6:0]            status_events,
    output logic [31:0]           symbol_count,
    output logic [12:0]           symbol_saturated
);

    logic                gated_clk;
    logic                ready_q;
    logic                valid_q;
    logic                first_q;
    logic                last_q;
    logic [LANES*24-1:0] data_q;
    logic                saturation;
    logic [12:0]         entering_saturated;
    logic [12:0]         running_saturated_q;

    // demapper ready, registered at the port
    always_ff @(posedge clk) begin
        if (core_reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= dm_ready;
        end
    end

    assign advance = ready_q | ~valid_q;

    pnc_clock_gate u_gate (
        .clk         (clk),
        .enable      (advance | core_reset),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    // output beat
    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= result_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        first_q <= result_first;
        last_q  <= result_last;
        data_q  <= result_data;
    end

    assign dm_valid = valid_q & ~core_reset;
    assign dm_first = first_q;
    assign dm_last  = last_q;
    assign dm_data  = data_q;

    // symbols whose last beat has transferred
    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            symbol_count <= '0;
        end else if (valid_q & ready_q & last_q) begin
            symbol_count <= symbol_count + 32'd1;
        end
    end

    // saturated subcarriers of the symbol in progress and of the last one
    always_comb begin
        entering_saturated = '0;
        for (int l = 0; l < LANES; l++)
            entering_saturated = entering_saturated + 13'(result_saturated[l]);
    end

    // The last beat of a symbol entered the output register before it
    // transfers, so the running count is complete when the total is taken.
    always_ff @(posedge gated_clk) begin
        if (core_reset) begin
            running_saturated_q <= '0;
            symbol_saturated <= '0;
        end else if (valid_q & ready_q & last_q) begin
            running_saturated_q <= result_valid ? entering_saturated : '0;
            symbol_saturated <= running_saturated_q;
        end else if (result_valid) begin
            running_saturated_q <= running_saturated_q + entering_saturated;
        end
    end

    // status events in the bit order of STATUS
    assign saturation = advance & result_valid & (|result_saturated);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            status_events <= '0;
        end else begin
            status_events <= {event_no_estimate,
                              event_layer_align,
                              |event_fft_framing,
                              event_chunk_range,
                              event_est_framing,
                              saturation,
                              event_singular};
        end
    end

endmodule
