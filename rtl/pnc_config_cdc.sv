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
    logic         idle;
    logic         idle_q;
    logic         settled;
    logic         start_commit;
    logic         start_resend;
    logic         commit_active_q;
    logic         committed_q;
    logic [23:0]  hold_loading;
    logic [4:0]   hold_count0;
    logic [4:0]   hold_count1;
    logic [191:0] hold_start0;
    logic [191:0] hold_start1;
    logic         request_sync;
    logic         acknowledge_q;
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

    // The acknowledge and the core's valid flag can resolve one hclk cycle
    // apart. Resends and the end of a commit wait for a second idle cycle, so
    // they see both.
    assign idle = request_q == acknowledge_sync;
    assign settled = idle & idle_q;
    assign start_commit = !fabric_reset && idle && commit_request;
    assign start_resend = !fabric_reset && settled && !commit_request && committed_q && !core_valid_sync;

    always_ff @(posedge hclk) begin
        idle_q <= idle;
    end

    // The request toggle has no reset. A fabric reset only blocks new
    // transfers, so one in flight completes on stable holding registers.
    always_ff @(posedge hclk) begin
        if (start_commit || start_resend)
            request_q <= ~request_q;
    end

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

    // commit state
    always_ff @(posedge hclk) begin
        if (fabric_reset) begin
            commit_active_q <= 1'b0;
            committed_q <= 1'b0;
        end else begin
            commit_active_q <= start_commit | (commit_active_q & !(settled & core_valid_sync));
            committed_q <= committed_q | start_commit;
        end
    end

    // Busy also covers resends and a transfer that drains after a fabric
    // reset. A commit is refused then rather than queued, because a queued one
    // would load working registers written after it.
    assign commit_busy = commit_active_q | !idle;

    // core side
    pnc_sync #(.WIDTH(1)) u_request_sync (
        .clk (clk),
        .d   (request_q),
        .q   (request_sync)
    );

    // The acknowledge follows the request also in reset. A transfer that a core
    // reset cuts is acknowledged without a copy and is fetched again.
    always_ff @(posedge clk) begin
        acknowledge_q <= request_sync;
    end

    assign take = !core_reset && (request_sync != acknowledge_q);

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
