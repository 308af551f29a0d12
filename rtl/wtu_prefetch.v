// Line prefetcher and page slot table. Each of the two table halves holds the
// pages of one output line, and a half is refilled with line l+2 once line l
// has been released and none of its slots is still tied to a lookup, a queued
// miss or a walk. Pending slots are looked up one per cycle, head line first,
// and a replay from the miss table takes the lookup port for its cycle.
module wtu_prefetch (
    input  wire        clk,
    input  wire        rst,

    // Frame control
    input  wire        frame_start,
    input  wire        frame_stop,
    input  wire [41:0] cfg_base,
    input  wire [17:0] cfg_stride,
    input  wire [12:0] cfg_width,
    input  wire [12:0] cfg_height,
    input  wire        flush,

    // Burst issue side
    input  wire        slot_line,
    input  wire [2:0]  slot_index,
    output wire [1:0]  slot_state,
    output wire [27:0] slot_ppn,
    input  wire        line_release,

    // Lookup port (L0)
    output reg         lookup_valid,
    output reg  [35:0] lookup_vpn,
    output reg         lookup_line,
    output reg  [2:0]  lookup_index,
    output reg         lookup_replay,

    // Replay from the miss table
    input  wire        replay_load,
    input  wire [35:0] replay_vpn,
    input  wire        replay_line,
    input  wire [2:0]  replay_index,

    // Outcome of the lookup in L2
    input  wire        outcome_valid,
    input  wire        outcome_line,
    input  wire [2:0]  outcome_index,
    input  wire [1:0]  outcome_kind,
    input  wire [1:0]  outcome_status,
    input  wire [27:0] outcome_ppn,
    input  wire [1:0]  outcome_walker,

    // Walk completion
    input  wire        resolve_valid,
    input  wire [1:0]  resolve_walker,
    input  wire [1:0]  resolve_status,
    input  wire [27:0] resolve_ppn,

    output wire        idle,
    output reg         cnt_lookup,
    output reg         cnt_lookup_cycle
);

    // Slot phases
    localparam [2:0] EMPTY = 3'd0;
    localparam [2:0] PEND = 3'd1;
    localparam [2:0] LOOK = 3'd2;
    localparam [2:0] QUEUED = 3'd3;
    localparam [2:0] WAIT = 3'd4;
    localparam [2:0] DONE = 3'd5;

    // Outcome kinds
    localparam [1:0] RESOLVE = 2'd0;
    localparam [1:0] WAIT_WALK = 2'd1;
    localparam [1:0] QUEUE = 2'd2;

    // Slot table, index {line parity, page index}
    reg [2:0]  phase [0:15];
    reg        orphan [0:15];
    reg [1:0]  walker [0:15];
    reg [1:0]  status [0:15];
    reg [27:0] ppn [0:15];

    // Frame and line state
    reg        running;
    reg [12:0] lines_left;
    reg [41:0] next_line_va;
    reg        next_parity;
    reg        head_parity;
    reg [1:0]  half_open;
    reg [8:0]  bursts_minus1;
    reg [35:0] line_vpn [0:1];

    // Pending and empty slots
    reg [15:0] pending;
    reg [1:0]  half_empty;

    always @(*) begin : half_empty_update
        integer s;

        half_empty = 2'b11;
        for (s = 0; s < 16; s = s + 1) begin
            pending[s] = (phase[s] == PEND);
            if (phase[s] != EMPTY) begin
                half_empty[s / 8] = 1'b0;
            end
        end
    end

    wire any_pending = |pending;

    // Pick the first pending slot, head line first
    wire [15:0] pick_order = head_parity ? {pending[7:0], pending[15:8]} : pending;

    reg [3:0] pick_rank;

    always @(*) begin : pick_rank_update
        integer s;

        pick_rank = 4'd0;
        for (s = 15; s >= 0; s = s - 1) begin
            if (pick_order[s]) begin
                pick_rank = s[3:0];
            end
        end
    end

    wire       pick_line = pick_rank[3] ^ head_parity;
    wire [2:0] pick_index = pick_rank[2:0];
    wire [3:0] pick_slot = {pick_line, pick_index};
    wire       cancel = flush | frame_start;
    wire       pick = any_pending & ~replay_load & ~cancel;
    wire       replay_take = replay_load & ~cancel;

    // Line fill
    // Only the burst and page counts are taken from these sums
    /* verilator lint_off UNUSEDSIGNAL */
    wire [12:0] width_minus1 = cfg_width - 13'd1;
    wire [9:0]  page_span = {4'd0, next_line_va[5:0]} + {1'b0, bursts_minus1};
    /* verilator lint_on UNUSEDSIGNAL */
    wire [2:0] pages_minus1 = page_span[9] ? 3'd7 : page_span[8:6];
    wire       fill = running & ~frame_stop & (lines_left != 13'd0) & half_open[next_parity] & half_empty[next_parity] & ~cancel;

    always @(posedge clk) begin : running_update
        integer s;

        if (rst) begin
            running <= 1'b0;
            lines_left <= 13'd0;
            next_parity <= 1'b0;
            head_parity <= 1'b0;
            half_open <= 2'b00;
        end else if (frame_start) begin
            running <= 1'b1;
            lines_left <= cfg_height;
            next_line_va <= cfg_base;
            next_parity <= 1'b0;
            head_parity <= 1'b0;
            half_open <= 2'b11;
            bursts_minus1 <= width_minus1[12:4];
        end else begin
            if (frame_stop) begin
                running <= 1'b0;
            end

            if (fill) begin
                line_vpn[next_parity] <= next_line_va[41:6];
                next_line_va <= next_line_va + {24'd0, cfg_stride};
                lines_left <= lines_left - 13'd1;
                next_parity <= ~next_parity;
            end

            if (line_release) begin
                head_parity <= ~head_parity;
            end

            for (s = 0; s < 2; s = s + 1) begin
                if (fill && next_parity == s[0]) begin
                    half_open[s] <= 1'b0;
                end

                if (line_release && head_parity == s[0]) begin
                    half_open[s] <= 1'b1;
                end
            end
        end
    end

    // Next slot state
    reg [2:0]  phase_next [0:15];
    reg        orphan_next [0:15];
    reg        result_write [0:15];
    reg [1:0]  result_status [0:15];
    reg [27:0] result_ppn [0:15];
    reg        walker_write [0:15];
    reg [2:0]  progress;
    reg        released;
    reg        in_flight;

    always @(*) begin : progress_update
        integer s;

        for (s = 0; s < 16; s = s + 1) begin
            progress = phase[s];
            result_write[s] = 1'b0;
            result_status[s] = resolve_status;
            result_ppn[s] = resolve_ppn;
            walker_write[s] = 1'b0;

            // Ordinary progress
            case (phase[s])
                PEND: begin
                    if (pick && pick_slot == s[3:0]) begin
                        progress = LOOK;
                    end
                end
                QUEUED: begin
                    if (replay_take && {replay_line, replay_index} == s[3:0]) begin
                        progress = LOOK;
                    end
                end
                LOOK: begin
                    if (outcome_valid && {outcome_line, outcome_index} == s[3:0]) begin
                        case (outcome_kind)
                            RESOLVE: begin
                                progress = orphan[s] ? EMPTY : DONE;
                                result_write[s] = 1'b1;
                                result_status[s] = outcome_status;
                                result_ppn[s] = outcome_ppn;
                            end
                            WAIT_WALK: begin
                                progress = WAIT;
                                walker_write[s] = 1'b1;
                            end
                            QUEUE: begin
                                progress = QUEUED;
                            end
                            default: begin
                            end
                        endcase
                    end
                end
                WAIT: begin
                    if (resolve_valid && resolve_walker == walker[s]) begin
                        progress = orphan[s] ? EMPTY : DONE;
                        result_write[s] = 1'b1;
                    end
                end
                default: begin
                end
            endcase

            // A released slot that still has work in flight stays as an
            // orphan until that work returns, so that the work can never
            // land on the next line of the half. The frame's end releases
            // both halves, so that no page of a finished frame is looked up
            // again by a later flush.
            released = (line_release && (s[3] == head_parity)) || frame_stop;
            in_flight = (progress == LOOK) || (progress == QUEUED) || (progress == WAIT);

            if (frame_start) begin
                phase_next[s] = EMPTY;
                orphan_next[s] = 1'b0;
            end else if (flush) begin
                phase_next[s] = (phase[s] != EMPTY && !orphan[s] && !released) ? PEND : EMPTY;
                orphan_next[s] = 1'b0;
            end else if (released) begin
                phase_next[s] = in_flight ? progress : EMPTY;
                orphan_next[s] = in_flight;
            end else if (fill && s[3] == next_parity) begin
                phase_next[s] = (s[2:0] <= pages_minus1) ? PEND : EMPTY;
                orphan_next[s] = 1'b0;
            end else begin
                phase_next[s] = progress;
                orphan_next[s] = orphan[s] && (progress != EMPTY);
            end
        end
    end

    always @(posedge clk) begin : phase_update
        integer s;

        for (s = 0; s < 16; s = s + 1) begin
            if (rst) begin
                phase[s] <= EMPTY;
                orphan[s] <= 1'b0;
            end else begin
                phase[s] <= phase_next[s];
                orphan[s] <= orphan_next[s];
            end

            if (result_write[s]) begin
                status[s] <= result_status[s];
                ppn[s] <= result_ppn[s];
            end

            if (walker_write[s]) begin
                walker[s] <= outcome_walker;
            end
        end
    end

    // Lookup register (L0)
    always @(posedge clk) begin
        if (rst) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= pick | replay_take;
        end

        if (replay_load) begin
            lookup_vpn <= replay_vpn;
            lookup_line <= replay_line;
            lookup_index <= replay_index;
            lookup_replay <= 1'b1;
        end else begin
            lookup_vpn <= line_vpn[pick_line] + {33'd0, pick_index};
            lookup_line <= pick_line;
            lookup_index <= pick_index;
            lookup_replay <= 1'b0;
        end
    end

    // Throughput counts
    always @(posedge clk) begin
        if (rst) begin
            cnt_lookup <= 1'b0;
            cnt_lookup_cycle <= 1'b0;
        end else begin
            cnt_lookup <= pick | replay_take;
            cnt_lookup_cycle <= (any_pending | replay_load) & ~cancel;
        end
    end

    // Slot read for burst issue
    wire [3:0] read_slot = {slot_line, slot_index};

    assign slot_state = (phase[read_slot] == DONE) ? status[read_slot] : 2'd0;
    assign slot_ppn = ppn[read_slot];

    assign idle = ~any_pending & ~lookup_valid & ~fill;

endmodule
