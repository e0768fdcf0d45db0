module pnc_slot_ctrl (
    input  logic             clk,
    input  logic             core_reset,
    // ingress, one entry per layer
    input  logic [1:0]       event_valid,
    input  logic [1:0]       event_first,
    input  logic [1:0]       event_last,
    input  logic [1:0][3:0]  event_number,
    input  logic [1:0][3:0]  port_number,
    output logic [1:0]       write_enable,
    output logic [1:0]       write_slot,
    output logic [1:0]       free_target,
    output logic [1:0]       free_other,
    output logic [1:0]       write_mode,
    input  logic [1:0]       ingress_write,
    input  logic [1:0]       ingress_slot,
    input  logic [1:0]       ingress_select,
    input  logic [1:0][10:0] ingress_addr,
    input  logic [1:0][23:0] ingress_wdata,
    // estimate halves
    output logic             bind_request,
    input  logic             bind_valid,
    input  logic             bind_half,
    output logic             release_request,
    output logic             release_half,
    // gram accumulator
    output logic             gram_start,
    output logic             gram_start_slot,
    output logic             gram_start_half_valid,
    output logic             gram_start_half,
    input  logic             gram_busy,
    input  logic             gram_release_request,
    input  logic             gram_release_half,
    input  logic             gram_rd_en,
    input  logic             gram_rd_layer,
    input  logic [10:0]      gram_rd_addr_even,
    input  logic [10:0]      gram_rd_addr_odd,
    output logic [23:0]      gram_rd_even,
    output logic [23:0]      gram_rd_odd,
    // solver
    input  logic             taps_valid,
    input  logic             taps_slot,
    // sweep
    output logic             sweep_ready,
    output logic             sweep_ready_slot,
    input  logic             sweep_start,
    input  logic             sweep_start_slot,
    input  logic             sweep_release,
    input  logic             sweep_release_slot,
    input  logic             sweep_even_en,
    input  logic             sweep_odd_en,
    input  logic [10:0]      sweep_even_addr,
    input  logic [10:0]      sweep_odd_addr,
    input  logic             sweep_slot,
    input  logic [1:0]       sweep_layer_en,
    input  logic             advance,
    // banks, index {layer, slot, even/odd}
    output logic [7:0]       bank_hold,
    output logic [7:0]       bank_ce,
    output logic [7:0]       bank_we,
    output logic [7:0][10:0] bank_addr,
    output logic [7:0][23:0] bank_wdata,
    input  logic [7:0][23:0] bank_rdata,
    // status
    output logic             event_layer_align
);

    localparam logic [2:0] EMPTY    = 3'd0;
    localparam logic [2:0] FILLING  = 3'd1;
    localparam logic [2:0] FULL     = 3'd2;
    localparam logic [2:0] SOLVED   = 3'd3;
    localparam logic [2:0] SWEEPING = 3'd4;

    localparam logic [2:0] TAKE     = 3'd0;
    localparam logic [2:0] RENUMBER = 3'd1;
    localparam logic [2:0] JOIN     = 3'd2;
    localparam logic [2:0] OLDER    = 3'd3;
    localparam logic [2:0] NEWER    = 3'd4;
    localparam logic [2:0] REFUSE   = 3'd5;
    localparam logic [2:0] APART    = 3'd6;

    localparam logic [1:0] SAME  = 2'd0;
    localparam logic [1:0] OLDER_NUMBER = 2'd1;
    localparam logic [1:0] NEWER_NUMBER = 2'd2;

    localparam logic [1:0] KEEP      = 2'd0;
    localparam logic [1:0] FROM_ZERO = 2'd1;
    localparam logic [1:0] FROM_ONE  = 2'd2;

    localparam logic [1:0] IDLE    = 2'd0;
    localparam logic [1:0] WRITE   = 2'd1;
    localparam logic [1:0] DISCARD = 2'd2;

    // slot state, index slot
    logic [1:0][2:0] state_q, state_n;
    logic [1:0][3:0] number_q, number_n;
    logic [1:0][1:0] done_q, done_n;
    logic [1:0]      half_valid_q, half_valid_n;
    logic [1:0]      half_q, half_n;
    logic [1:0]      bind_pending_q, bind_pending_n;
    logic [1:0]      gram_started_q, gram_started_n;
    logic [1:0]      flush_pending_q, flush_pending_n;
    logic [1:0]      flush_half_q, flush_half_n;
    logic            head_q, head_n;

    // layer state, index layer
    logic [1:0][1:0] mode_q, mode_n;
    logic [1:0]      target_q, target_n;

    logic            align_n;
    logic            align_q;

    logic            bind_slot;
    logic            flush_issue;
    logic            flush_slot;
    logic [1:0]      write_pending;
    logic [1:0]      queued;
    logic [1:0]      gram_waiting;
    logic            gram_pick_valid;
    logic            gram_pick;
    logic            gram_start_q;
    logic            gram_slot_q;
    logic [2:0]      gram_layer_delay;
    logic [1:0]      solved;
    logic [1:0]      unswept;
    logic [1:0]      owner_ingress;
    logic [1:0]      owner_gram;
    logic [1:0]      owner_sweep;
    logic [1:0][1:0] stale;
    logic [1:0][1:0] free;

    // state after the events that do not depend on a symbol start
    logic [1:0][2:0] state_c;
    logic [1:0][1:0] done_c;
    logic [1:0]      half_valid_c;
    logic [1:0]      half_c;
    logic [1:0]      bind_pending_c;
    logic [1:0]      gram_started_c;
    logic [1:0]      flush_pending_c;
    logic            head_c;
    logic [1:0][1:0] mode_c;
    logic [1:0]      target_c;

    // symbol start, decided per layer against that state
    logic [1:0]      start;
    logic [1:0][2:0] decision;
    logic [1:0]      decision_slot;
    logic [1:0]      other_active;
    logic [1:0]      other_next;
    logic [1:0]      other_paired;
    logic [1:0]      completing;
    logic            joint;
    logic            split;
    logic            conflict;

    // symbol number classes, prepared a cycle ahead from the port
    logic [1:0][1:0][1:0] class_slot_q;
    logic [1:0][1:0][1:0] class_event_q;
    logic [1:0]           class_joint_q;
    logic [1:0][1:0]      number_source_q;
    logic [1:0][1:0]      number_source_n;
    logic [1:0][1:0]      number_class;
    logic [1:0][1:0]      next_class;

    function automatic logic [1:0] classify(input logic [3:0] slot_number, input logic [3:0] number);
        logic [3:0] diff;
        diff = slot_number - number;
        if (diff == 4'd0) begin
            return SAME;
        end else if (diff <= 4'd8) begin
            return OLDER_NUMBER;
        end else begin
            return NEWER_NUMBER;
        end
    endfunction

    // The comparison of a starting symbol's number with its slot's number is
    // made when the subcarrier is at the port. A slot number that changes in
    // between can only take a number of the sample stage, so those are
    // compared as well and picked by the recorded source of the change.
    always_ff @(posedge clk) begin
        for (int l = 0; l < 2; l++) begin
            for (int s = 0; s < 2; s++) begin
                class_slot_q[l][s] <= classify(number_q[s], port_number[l]);
                class_event_q[l][s] <= classify(event_number[s], port_number[l]);
            end
        end
        class_joint_q   <= classify(port_number[0], port_number[1]);
        number_source_q <= number_source_n;
    end

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            case (number_source_q[target_q[l]])
                FROM_ZERO: number_class[l] = class_event_q[l][0];
                FROM_ONE:  number_class[l] = class_event_q[l][1];
                default:   number_class[l] = class_slot_q[l][target_q[l]];
            endcase
            case (number_source_q[~target_q[l]])
                FROM_ZERO: next_class[l] = class_event_q[l][0];
                FROM_ONE:  next_class[l] = class_event_q[l][1];
                default:   next_class[l] = class_slot_q[l][~target_q[l]];
            endcase
        end
    end

    // ingress view
    // A layer's own completed symbol that the other layer has neither
    // completed nor is writing is stale: the layer has completed a later
    // symbol since, and the other layer, at most one symbol apart, has passed
    // it. The slot is then free for the layer, which discards it at its start.
    always_comb begin
        for (int l = 0; l < 2; l++) begin
            automatic logic other;
            other = ~l[0];
            for (int s = 0; s < 2; s++) begin
                stale[l][s] = ~done_q[s][other] & ~((mode_q[other] == WRITE) & (target_q[other] == s[0]));
                free[l][s]  = (state_q[s] == EMPTY)
                            | ((state_q[s] == FILLING) & (~done_q[s][l] | stale[l][s]));
            end
            free_target[l] = free[l][target_q[l]];
            free_other[l]  = free[l][~target_q[l]];
            write_mode[l]  = mode_q[l] == WRITE;
        end
    end

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            write_pending[s] = (ingress_write[0] & (ingress_slot[0] == s[0]))
                             | (ingress_write[1] & (ingress_slot[1] == s[0]));
            queued[s]        = (state_q[s] == FULL) | (state_q[s] == SOLVED) | (state_q[s] == SWEEPING);
            gram_waiting[s]  = (state_q[s] == FULL) & ~gram_started_q[s];
            solved[s]        = state_q[s] == SOLVED;
            unswept[s]       = (state_q[s] == FULL) | (state_q[s] == SOLVED);
        end
    end

    // binding and release queue
    assign bind_request = |bind_pending_q;
    assign bind_slot    = ~bind_pending_q[0];

    assign flush_issue     = ~gram_release_request & (|flush_pending_q);
    assign flush_slot      = ~flush_pending_q[0];
    assign release_request = gram_release_request | flush_issue;
    assign release_half    = gram_release_request ? gram_release_half : flush_half_q[flush_slot];

    // gram start, oldest full slot first
    assign gram_pick_valid = (|gram_waiting) & ~gram_busy & ~gram_start_q;
    assign gram_pick       = (&gram_waiting) ? head_q : gram_waiting[1];

    // sweep order
    always_comb begin
        sweep_ready      = 1'b0;
        sweep_ready_slot = 1'b0;
        for (int s = 0; s < 2; s++) begin
            if (solved[s] & ~((head_q != s[0]) & unswept[~s[0]])) begin
                sweep_ready      = 1'b1;
                sweep_ready_slot = s[0];
            end
        end
    end

    // events other than symbol starts
    always_comb begin
        state_c         = state_q;
        done_c          = done_q;
        half_valid_c    = half_valid_q;
        half_c          = half_q;
        bind_pending_c  = bind_pending_q;
        gram_started_c  = gram_started_q;
        flush_pending_c = flush_pending_q;
        head_c          = head_q;
        mode_c          = mode_q;
        target_c        = target_q;

        // estimate half
        if (bind_request) begin
            half_valid_c[bind_slot]   = bind_valid;
            half_c[bind_slot]         = bind_half;
            bind_pending_c[bind_slot] = 1'b0;
        end
        if (flush_issue) begin
            flush_pending_c[flush_slot] = 1'b0;
        end

        // gram, solver and sweep
        if (gram_pick_valid) begin
            gram_started_c[gram_pick] = 1'b1;
        end
        if (taps_valid & (state_q[taps_slot] == FULL)) begin
            state_c[taps_slot] = SOLVED;
        end
        if (sweep_start & (state_q[sweep_start_slot] == SOLVED)) begin
            state_c[sweep_start_slot] = SWEEPING;
        end
        if (sweep_release & (state_q[sweep_release_slot] == SWEEPING)) begin
            state_c[sweep_release_slot]      = EMPTY;
            done_c[sweep_release_slot]       = 2'b00;
            half_valid_c[sweep_release_slot] = 1'b0;
            head_c                           = ~sweep_release_slot;
        end

        // full once the last write has left the ingress
        for (int s = 0; s < 2; s++) begin
            if ((state_q[s] == FILLING) & (&done_q[s]) & ~write_pending[s]) begin
                state_c[s]        = FULL;
                gram_started_c[s] = 1'b0;
                if (~queued[~s[0]]) begin
                    head_c = s[0];
                end
            end
        end

        // end of symbol
        for (int l = 0; l < 2; l++) begin
            if (event_valid[l] & event_last[l]) begin
                if (mode_q[l] == WRITE) begin
                    done_c[target_q[l]][l] = 1'b1;
                    target_c[l]            = ~target_q[l];
                end
                mode_c[l] = IDLE;
            end
        end
    end

    // start of symbol, each layer against the slot it fills next
    // The gram, solver and sweep never change whether a slot is empty or
    // filling in the cycle of a start, so the decision reads the registered
    // state and stays off their paths.
    assign completing[0] = event_valid[0] & event_last[0] & (mode_q[0] == WRITE);
    assign completing[1] = event_valid[1] & event_last[1] & (mode_q[1] == WRITE);

    always_comb begin
        for (int l = 0; l < 2; l++) begin
            automatic logic slot;
            automatic logic other;
            automatic logic other_writing;
            automatic logic in_slot;
            slot          = target_q[l];
            other         = ~l[0];
            other_writing = mode_q[other] == WRITE;
            // the other layer's last subcarrier in this cycle still counts as its data
            in_slot       = (other_writing & (target_q[other] == slot)) | done_q[slot][other];

            start[l]         = event_valid[l] & event_first[l];
            decision_slot[l] = slot;
            other_active[l]  = other_writing & (target_q[other] == slot) & ~completing[other];
            // other layer's data in the other slot, unless it pairs a symbol this layer completed there
            other_next[l]    = (state_q[~slot] == FILLING) & ~(&done_c[~slot]) & ~done_q[~slot][l]
                             & ((other_writing & (target_q[other] == ~slot)) | done_q[~slot][other]);
            other_paired[l]  = done_q[~slot][l] & other_writing & (target_q[other] == ~slot);

            if (state_q[slot] == EMPTY) begin
                decision[l] = TAKE;
            end else if (state_q[slot] != FILLING) begin
                decision[l] = REFUSE;
            end else if (~in_slot) begin
                decision[l] = RENUMBER;
            end else if (number_class[l] == SAME) begin
                decision[l] = JOIN;
            end else if (number_class[l] == OLDER_NUMBER) begin
                decision[l] = OLDER;
            end else if (other_next[l] & (next_class[l] == SAME)) begin
                // The other layer has this number in the other slot, so the
                // layers are in step a slot apart. A realignment would also
                // cost the other layer's next symbol, so this one is dropped.
                decision[l] = APART;
            end else begin
                decision[l] = NEWER;
            end
        end
    end

    // Both layers starting in one slot is the normal case and is resolved
    // exactly, layer 0 first. Two starts in different slots are decided each
    // in its own slot. With equal numbers the layers are in step but a slot
    // apart, and where one of them would realign, layer 1's symbol is
    // discarded instead and it aligns at its next start.
    assign joint      = start[0] & start[1] & (target_q[0] == target_q[1]);
    assign split      = start[0] & start[1] & ~joint;
    assign conflict   = split & (class_joint_q == SAME) & ((decision[0] == NEWER) | (decision[1] == NEWER));

    always_comb begin
        state_n         = state_c;
        number_n        = number_q;
        done_n          = done_c;
        half_valid_n    = half_valid_c;
        half_n          = half_c;
        bind_pending_n  = bind_pending_c;
        gram_started_n  = gram_started_c;
        flush_pending_n = flush_pending_c;
        flush_half_n    = flush_half_q;
        head_n          = head_c;
        mode_n          = mode_c;
        target_n        = target_c;
        align_n         = 1'b0;
        number_source_n = {KEEP, KEEP};

        if (joint) begin
            if ((state_q[target_q[0]] == EMPTY) | (state_q[target_q[0]] == FILLING)) begin
                if (state_q[target_q[0]] == EMPTY) begin
                    state_n[target_q[0]]        = FILLING;
                    half_valid_n[target_q[0]]   = 1'b0;
                    bind_pending_n[target_q[0]] = 1'b1;
                end
                // both layers restart in the slot, so whatever it holds is dropped
                if (|done_q[target_q[0]]) begin
                    done_n[target_q[0]] = 2'b00;
                    align_n             = 1'b1;
                end
                number_n[target_q[0]]        = event_number[0];
                number_source_n[target_q[0]] = FROM_ZERO;
                mode_n[0]                    = WRITE;
                if (class_joint_q == SAME) begin
                    mode_n[1] = WRITE;
                end else if (class_joint_q == OLDER_NUMBER) begin
                    mode_n[1] = DISCARD;
                    align_n   = 1'b1;
                end else begin
                    number_n[target_q[0]]        = event_number[1];
                    number_source_n[target_q[0]] = FROM_ONE;
                    mode_n[0]                    = DISCARD;
                    mode_n[1]                    = WRITE;
                    align_n                      = 1'b1;
                end
            end else begin
                mode_n  = {DISCARD, DISCARD};
                align_n = 1'b1;
            end
        end else begin
            for (int l = 0; l < 2; l++) begin
                automatic logic slot;
                automatic logic other;
                slot  = decision_slot[l];
                other = ~l[0];
                // A start always writes its first subcarrier into the layer's
                // bank of the slot, so the layer's stale symbol there is lost
                // whatever the decision.
                if (start[l] & (state_q[slot] == FILLING) & done_q[slot][l]) begin
                    done_n[slot][l] = 1'b0;
                    align_n         = 1'b1;
                end
                if (start[l] & (l == 1) & conflict) begin
                    mode_n[1] = DISCARD;
                    align_n   = 1'b1;
                end else if (start[l]) begin
                    case (decision[l])
                        TAKE: begin
                            state_n[slot]         = FILLING;
                            number_n[slot]        = event_number[l];
                            number_source_n[slot] = l[0] ? FROM_ONE : FROM_ZERO;
                            half_valid_n[slot]    = 1'b0;
                            bind_pending_n[slot] = 1'b1;
                            mode_n[l]            = WRITE;
                        end
                        RENUMBER: begin
                            number_n[slot]        = event_number[l];
                            number_source_n[slot] = l[0] ? FROM_ONE : FROM_ZERO;
                            mode_n[l]             = WRITE;
                        end
                        JOIN: begin
                            mode_n[l] = WRITE;
                        end
                        NEWER: begin
                            // the slot takes the newer number and drops the other layer's data
                            number_n[slot]        = event_number[l];
                            number_source_n[slot] = l[0] ? FROM_ONE : FROM_ZERO;
                            mode_n[l]             = WRITE;
                            align_n               = 1'b1;
                            if (other_active[l]) begin
                                mode_n[other] = DISCARD;
                            end else begin
                                done_n[slot][other] = 1'b0;
                                // a start of the other layer in the other slot with another number decides that slot itself
                                if (~split | (class_joint_q == SAME)) begin
                                    if (other_next[l]) begin
                                        state_n[~slot] = EMPTY;
                                        done_n[~slot]  = 2'b00;
                                        if (bind_pending_c[~slot]) begin
                                            bind_pending_n[~slot] = 1'b0;
                                        end else if (half_valid_c[~slot]) begin
                                            flush_pending_n[~slot] = 1'b1;
                                            flush_half_n[~slot]    = half_c[~slot];
                                        end
                                        half_valid_n[~slot] = 1'b0;
                                        if (mode_c[other] == WRITE) begin
                                            mode_n[other] = DISCARD;
                                        end
                                    end
                                    // a layer that is writing the pair of a symbol this layer completed keeps its slot
                                    if (~other_paired[l]) begin
                                        target_n[other] = slot;
                                    end
                                end
                            end
                        end
                        default: begin
                            mode_n[l] = DISCARD;
                            align_n   = 1'b1;
                        end
                    endcase
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            state_q         <= {EMPTY, EMPTY};
            done_q          <= '0;
            half_valid_q    <= '0;
            bind_pending_q  <= '0;
            gram_started_q  <= '0;
            flush_pending_q <= '0;
            head_q          <= 1'b0;
            mode_q          <= {IDLE, IDLE};
            target_q        <= '0;
            align_q         <= 1'b0;
        end else begin
            state_q         <= state_n;
            done_q          <= done_n;
            half_valid_q    <= half_valid_n;
            bind_pending_q  <= bind_pending_n;
            gram_started_q  <= gram_started_n;
            flush_pending_q <= flush_pending_n;
            head_q          <= head_n;
            mode_q          <= mode_n;
            target_q        <= target_n;
            align_q         <= align_n;
        end
    end

    always_ff @(posedge clk) begin
        number_q     <= number_n;
        half_q       <= half_n;
        flush_half_q <= flush_half_n;
    end

    assign event_layer_align = align_q;

    // A symbol's first subcarrier is written before its start is decided.
    // This is harmless: the write lands in the layer's own bank, which a
    // written symbol overwrites completely before the slot can become full,
    // and a stale symbol of the layer there is discarded by the start.
    always_comb begin
        for (int l = 0; l < 2; l++) begin
            write_enable[l] = event_first[l] | (mode_q[l] == WRITE);
            write_slot[l]   = target_q[l];
        end
    end

    // gram start
    always_ff @(posedge clk) begin
        if (core_reset) begin
            gram_start_q <= 1'b0;
            gram_slot_q  <= 1'b0;
        end else begin
            gram_start_q <= gram_pick_valid;
            if (gram_pick_valid) begin
                gram_slot_q <= gram_pick;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (gram_pick_valid) begin
            gram_start_half_valid <= half_valid_q[gram_pick];
            gram_start_half       <= half_q[gram_pick];
        end
        gram_layer_delay <= {gram_layer_delay[1:0], gram_rd_layer};
    end

    assign gram_start      = gram_start_q;
    assign gram_start_slot = gram_slot_q;

    // bank ownership
    always_comb begin
        for (int s = 0; s < 2; s++) begin
            owner_ingress[s] = (state_q[s] == EMPTY) | (state_q[s] == FILLING);
            owner_gram[s]    = (state_q[s] == FULL) & (gram_slot_q == s[0]);
            owner_sweep[s]   = state_q[s] == SWEEPING;
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            automatic logic layer;
            automatic logic slot;
            automatic logic select;
            layer  = b[2];
            slot   = b[1];
            select = b[0];

            bank_wdata[b] = ingress_wdata[layer];
            bank_hold[b]  = owner_sweep[slot] & ~advance & ~core_reset;

            if (owner_sweep[slot]) begin
                bank_ce[b]   = (select ? sweep_odd_en : sweep_even_en) & (sweep_slot == slot) & sweep_layer_en[layer];
                bank_we[b]   = 1'b0;
                bank_addr[b] = select ? sweep_odd_addr : sweep_even_addr;
            end else if (owner_gram[slot]) begin
                bank_ce[b]   = gram_rd_en & (gram_rd_layer == layer);
                bank_we[b]   = 1'b0;
                bank_addr[b] = select ? gram_rd_addr_odd : gram_rd_addr_even;
            end else begin
                bank_ce[b]   = owner_ingress[slot] & ingress_write[layer]
                             & (ingress_slot[layer] == slot) & (ingress_select[layer] == select);
                bank_we[b]   = 1'b1;
                bank_addr[b] = ingress_addr[layer];
            end
        end
    end

    // gram read return, three cycles after its request
    assign gram_rd_even = bank_rdata[{gram_layer_delay[2], gram_slot_q, 1'b0}];
    assign gram_rd_odd  = bank_rdata[{gram_layer_delay[2], gram_slot_q, 1'b1}];

endmodule
