module pnc_ingress (
    input  logic        clk,
    input  logic        core_reset,
    input  logic        config_valid,
    // fft stream
    input  logic        fft_valid,
    output logic        fft_ready,
    input  logic        fft_first,
    input  logic [3:0]  fft_symbol,
    input  logic [11:0] fft_re,
    input  logic [11:0] fft_im,
    // slot state seen by this layer
    input  logic        free_target,
    input  logic        free_other,
    input  logic        write_mode,
    // registered subcarrier, decided by the slot control
    output logic        event_valid,
    output logic        event_first,
    output logic        event_last,
    output logic [3:0]  event_number,
    input  logic        write_enable,
    input  logic        write_slot,
    // bank write request
    output logic        bank_write,
    output logic        bank_slot,
    output logic        bank_select,
    output logic [10:0] bank_addr,
    output logic [23:0] bank_wdata,
    // status
    output logic        event_framing
);

    localparam logic [11:0] LAST_INDEX = 12'd3167;

    logic        ready_q;
    logic        transfer;
    logic        in_progress;
    logic        in_progress_next;
    logic [11:0] count;
    logic        count_last;
    logic        symbol_end;
    logic        move_pending;

    logic        sample_valid;
    logic        sample_first;
    logic        sample_last;
    logic        sample_stray;
    logic        sample_restart;
    logic [3:0]  sample_number;
    logic [11:0] sample_index;
    logic [23:0] sample_data;

    assign fft_ready = ready_q & ~core_reset;
    assign transfer  = fft_valid & fft_ready;

    // framing at the port
    assign count_last = count == LAST_INDEX;
    assign symbol_end = transfer & in_progress & ~fft_first & count_last;

    always_comb begin
        in_progress_next = in_progress;
        if (transfer) begin
            if (fft_first) begin
                in_progress_next = 1'b1;
            end else if (count_last) begin
                in_progress_next = 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            in_progress <= 1'b0;
            count       <= '0;
        end else begin
            in_progress <= in_progress_next;
            if (transfer & fft_first) begin
                count <= 12'd1;
            end else if (transfer & in_progress) begin
                count <= count_last ? 12'd0 : count + 12'd1;
            end
        end
    end

    // The layer moves to the other slot after a written symbol. Its own last
    // subcarrier, at the port or still in the sample stage, is not yet in the
    // slot state, so ready looks at the other slot then.
    assign move_pending = write_mode & (symbol_end | (sample_valid & sample_last));

    always_ff @(posedge clk) begin
        if (core_reset) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= config_valid & (in_progress_next | (move_pending ? free_other : free_target));
        end
    end

    // sample stage
    always_ff @(posedge clk) begin
        if (core_reset) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= transfer;
        end
    end

    always_ff @(posedge clk) begin
        sample_first   <= fft_first;
        sample_last    <= in_progress & ~fft_first & count_last;
        sample_stray   <= ~in_progress & ~fft_first;
        sample_restart <= in_progress & fft_first;
        sample_number  <= fft_symbol;
        sample_index   <= fft_first ? 12'd0 : count;
        sample_data    <= {fft_im, fft_re};
    end

    assign event_valid   = sample_valid & ~sample_stray;
    assign event_first   = sample_first;
    assign event_last    = sample_last;
    assign event_number  = sample_number;
    assign event_framing = sample_valid & (sample_stray | sample_restart);

    // write stage
    always_ff @(posedge clk) begin
        if (core_reset) begin
            bank_write <= 1'b0;
        end else begin
            bank_write <= event_valid & write_enable;
        end
    end

    always_ff @(posedge clk) begin
        bank_slot   <= write_slot;
        bank_select <= sample_index[0];
        bank_addr   <= sample_index[11:1];
        bank_wdata  <= sample_data;
    end

endmodule
