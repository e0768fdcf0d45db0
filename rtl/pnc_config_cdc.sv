module pnc_config_cdc (
    input  logic         hclk,
    input  logic         fabric_reset,
    input  logic         clk,
    input  logic         core_reset,
    input  logic         commit_request,
    output logic         commit_busy,
    input  logic [23:0]  reg_loading,
    input  logic [4:0]   reg_count0,
    input  logic [4:0]   reg_count1,
    input  logic [191:0] reg_start0,
    input  logic [191:0] reg_start1,
    output logic         config_valid,
    output logic [23:0]  config_loading,
    output logic [4:0]   config_count0,
    output logic [4:0]   config_count1,
    output logic [191:0] config_start0,
    output logic [191:0] config_start1
);

    logic         request_q;
    logic         acknowledge_sync;
    logic         core_valid_sync;
    logic [3:0]   guard_q;
    logic         guard_done;
    logic         idle;
    logic         idle_q;
    logic         settled;
    logic         pending_q;
    logic         sent_q;
    logic         committed_q;
    logic         start_commit;
    logic         start_resend;
    logic         commit_done;
    logic [23:0]  hold_loading;
    logic [4:0]   hold_count0;
    logic [4:0]   hold_count1;
    logic [191:0] hold_start0;
    logic [191:0] hold_start1;
    logic         request_sync;
    logic         acknowledge_q;
    logic         armed_q;
    logic         take;
    logic         valid_q;

    // fabric side handshake
    pnc_sync #(.WIDTH(1)) u_acknowledge_sync (
        .clk (hclk),
        .d   (acknowledge_q),
        .q   (acknowledge_sync)
    );

    pnc_sync #(.WIDTH(1)) u_valid_sync (
        .clk (hclk),
        .d   (valid_q),
        .q   (core_valid_sync)
    );

    // A fabric reset can cut a request that the core has not sampled yet,
    // and the core may still take it and acknowledge it after the reset.
    // Keep the holding registers closed for 15 hclk cycles, long enough
    // while the clk period is at most four hclk periods.
    always_ff @(posedge hclk) begin
        if (fabric_reset)
            guard_q <= '0;
        else if (!guard_done)
            guard_q <= guard_q + 4'd1;
    end

    assign guard_done = &guard_q;

    // The acknowledge and the core's valid flag can resolve one hclk cycle
    // apart, so decisions that read the valid flag wait for a second idle cycle.
    assign idle = !request_q && !acknowledge_sync;
    assign settled = !fabric_reset && idle && idle_q && guard_done;

    always_ff @(posedge hclk) begin
        if (fabric_reset)
            idle_q <= 1'b0;
        else
            idle_q <= idle;
    end

    // A commit waits for a free crossing and copies the working registers
    // then. The holding registers are sent again while the core's valid flag
    // is low, both for a core reset and for a transfer that ended without a
    // copy.
    assign start_commit = settled && pending_q && !sent_q;
    assign start_resend = settled && committed_q && !core_valid_sync && !(pending_q && !sent_q);
    assign commit_done = settled && sent_q && core_valid_sync;

    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            pending_q <= 1'b0;
            sent_q <= 1'b0;
            committed_q <= 1'b0;
        end else begin
            if (commit_request)
                pending_q <= 1'b1;
            else if (commit_done)
                pending_q <= 1'b0;
            if (start_commit)
                sent_q <= 1'b1;
            else if (commit_done)
                sent_q <= 1'b0;
            if (start_commit)
                committed_q <= 1'b1;
        end
    end

    always_ff @(posedge hclk) begin
        if (fabric_reset)
            request_q <= 1'b0;
        else if (start_commit || start_resend)
            request_q <= 1'b1;
        else if (acknowledge_sync)
            request_q <= 1'b0;
    end

    assign commit_busy = pending_q;

    // holding registers, no reset
    always_ff @(posedge hclk) begin
        if (start_commit) begin
            hold_loading <= reg_loading;
            hold_count0 <= reg_count0;
            hold_count1 <= reg_count1;
            hold_start0 <= reg_start0;
            hold_start1 <= reg_start1;
        end
    end

    // core side
    pnc_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .d   (request_q),
        .q   (request_sync)
    );

    always_ff @(posedge clk) begin
        if (core_reset)
            acknowledge_q <= 1'b0;
        else
            acknowledge_q <= request_sync;
    end

    // A request found high after a core reset may be one the fabric has
    // already withdrawn, with the holding registers about to change. It is
    // acknowledged without a copy, and the fabric sends again.
    always_ff @(posedge clk) begin
        if (core_reset)
            armed_q <= 1'b0;
        else if (!request_sync)
            armed_q <= 1'b1;
    end

    assign take = !core_reset && request_sync && !acknowledge_q && armed_q;

    always_ff @(posedge clk) begin
        if (take) begin
            config_loading <= hold_loading;
            config_count0 <= hold_count0;
            config_count1 <= hold_count1;
            config_start0 <= hold_start0;
            config_start1 <= hold_start1;
        end
    end

    // a core without a configuration asks the fabric for one through valid_q
    always_ff @(posedge clk) begin
        if (core_reset)
            valid_q <= 1'b0;
        else if (take)
            valid_q <= 1'b1;
    end

    assign config_valid = valid_q;

endmodule
