// Frame and flush control on the ungated wclk. A frame starts from the shadow
// configuration once the previous one has drained: the shadow is copied into
// the working registers, a changed root is flushed first, and the root gates
// open before the units see frame_start. The packer ends the frame at a line
// end, and the frame is done once every burst has its B and every walk is
// over. A flush ends only after the B of every burst that may carry a
// translation from before it.
module wtu_ctrl (
    input  wire        clk,
    input  wire        rst,
    input  wire        pixel_rst,

    input  wire        cfg_valid,
    input  wire        cfg_enable,
    input  wire [41:0] cfg_base,
    input  wire [17:0] cfg_stride,
    input  wire [12:0] cfg_width,
    input  wire [12:0] cfg_height,
    input  wire [27:0] cfg_root,
    input  wire        flush_request,
    input  wire        clear_request,

    output reg  [41:0] work_base,
    output reg  [17:0] work_stride,
    output reg  [12:0] work_width,
    output reg  [12:0] work_height,
    output reg  [27:0] work_root,
    output wire        frame_start,
    output reg         frame_stop,
    output reg         capture,
    output wire        stop,

    output wire        xlat_flush,
    input  wire        xlat_flush_ack,
    input  wire        xlat_idle,
    input  wire        cnt_lookup,
    input  wire        cnt_lookup_cycle,
    input  wire        cnt_miss,
    input  wire        cnt_walk,

    input  wire        pix_open,
    input  wire        pack_done,
    input  wire        fifo_valid,
    input  wire        line_short,
    input  wire        line_long,
    input  wire        sof_error,

    input  wire        wcb_write_pending,
    input  wire        burst_addr_idle,
    input  wire        burst_busy,
    input  wire [6:0]  burst_outstanding,
    input  wire        burst_b_done,
    input  wire        burst_fault,
    input  wire        burst_fault_walk,
    input  wire [35:0] burst_fault_vpn,
    input  wire        burst_write_error,
    input  wire        burst_aw_accepted,
    input  wire        burst_wbeat,
    input  wire        burst_wbeat_cycle,

    output reg         gate_pack,
    output reg         gate_xlat,
    output reg         gate_buf,

    output wire        st_busy,
    output wire        st_flush_busy,
    output wire        st_idle,
    output wire [6:0]  st_events,
    output wire        st_fault,
    output wire [35:0] st_fault_vpn,
    output reg  [31:0] frames,
    output reg  [31:0] bursts,
    output reg  [31:0] lookups,
    output reg  [31:0] lookup_cycles,
    output reg  [31:0] misses,
    output reg  [31:0] walks,
    output reg  [31:0] wbeats,
    output reg  [31:0] wbeat_cycles,
    output reg  [31:0] dropped
);

    localparam [2:0] F_IDLE = 3'd0;
    localparam [2:0] F_FLUSH = 3'd1;
    localparam [2:0] F_OPEN = 3'd2;
    localparam [2:0] F_START = 3'd3;
    localparam [2:0] F_ACTIVE = 3'd4;
    localparam [2:0] F_FINISH = 3'd5;
    localparam [2:0] F_DRAIN = 3'd6;

    localparam [2:0] X_IDLE = 3'd0;
    localparam [2:0] X_OPEN = 3'd1;
    localparam [2:0] X_REQUEST = 3'd2;
    localparam [2:0] X_ACK = 3'd3;
    localparam [2:0] X_SETTLE = 3'd4;
    localparam [2:0] X_RESPONSES = 3'd5;

    reg  [2:0] frame_state;
    reg  [2:0] flush_state;
    reg        first_frame;
    reg        open_wait;
    reg        flush_wanted;
    reg  [1:0] flush_count;
    reg  [6:0] flush_bursts;
    reg  [4:0] pack_linger;
    reg        frame_done;
    reg        disable_held;
    reg  [1:0] pixel_quiet;

    wire flush_busy = flush_wanted | (flush_state != X_IDLE);
    wire size_valid = (cfg_width >= 13'd16) & (cfg_width <= 13'd7168) & (cfg_height != 13'd0);
    wire pixel_closed = ~pix_open & ~fifo_valid;
    wire pixel_ready = pixel_rst | (pixel_closed & (pixel_quiet == 2'b11));
    wire start_ready = (frame_state == F_IDLE) & cfg_valid & cfg_enable & ~disable_held & size_valid & ~flush_busy & pixel_ready;
    wire root_changed = first_frame | (cfg_root != work_root);
    wire drained = ~frame_stop & ~burst_busy & xlat_idle;

    assign frame_start = (frame_state == F_START);
    assign stop = (cfg_valid & ~cfg_enable) | disable_held;
    assign xlat_flush = (flush_state == X_REQUEST);

    // Frame sequence
    always @(posedge clk) begin
        if (rst) begin
            frame_state <= F_IDLE;
            capture <= 1'b0;
            first_frame <= 1'b1;
            open_wait <= 1'b0;
            frame_stop <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            frame_stop <= 1'b0;
            frame_done <= 1'b0;
            case (frame_state)
                F_FLUSH: begin
                    if (~flush_busy) begin
                        frame_state <= F_OPEN;
                    end
                end

                // Two cycles for the gate enables and the gates to pass a first edge
                F_OPEN: begin
                    open_wait <= 1'b0;
                    if (~open_wait) begin
                        frame_state <= F_START;
                    end
                end

                F_START: begin
                    frame_state <= F_ACTIVE;
                    capture <= 1'b1;
                end

                F_ACTIVE: begin
                    if (pack_done) begin
                        frame_state <= F_FINISH;
                        capture <= 1'b0;
                    end
                end

                F_FINISH: begin
                    if (burst_addr_idle & ~wcb_write_pending) begin
                        frame_stop <= 1'b1;
                        frame_state <= F_DRAIN;
                    end
                end

                F_DRAIN: begin
                    if (drained) begin
                        frame_done <= 1'b1;
                        frame_state <= F_IDLE;
                    end
                end

                // Idle
                default: begin
                    if (start_ready) begin
                        first_frame <= 1'b0;
                        frame_state <= root_changed ? F_FLUSH : F_OPEN;
                        open_wait <= 1'b1;
                    end
                end
            endcase
        end
    end

    // Held disable
    // The packer reads stop only at a line end, and ENABLE can return to 1
    // before that, so a disable seen while a frame runs is held until the
    // frame is over.
    always @(posedge clk) begin
        if (rst) begin
            disable_held <= 1'b0;
        end else begin
            disable_held <= (frame_state != F_IDLE) & stop;
        end
    end

    // Pixel side closed
    // A frame is armed only once wclk has seen the pixel gate close and the
    // pixel FIFO empty for two cycles. Pairs written before the pixel side
    // saw capture fall would otherwise reach the next frame, while the pairs
    // of the same late window are dropped at the port. The gate flag and the
    // write pointer cross in separate synchronizers and can arrive one cycle
    // apart, hence the two cycles. In a pixel-side reset no pair can enter.
    always @(posedge clk) begin
        if (rst) begin
            pixel_quiet <= 2'b00;
        end else begin
            pixel_quiet <= {pixel_quiet[0], pixel_closed};
        end
    end

    // Working configuration
    // The reset is a mask inside the enable rather than a reset branch,
    // since synthesis gives no clock gate to a register with a synchronous
    // reset, and these 114 flops would then be clocked in every idle cycle.
    wire work_load = rst | start_ready;

    always @(posedge clk) begin
        if (work_load) begin
            work_base <= cfg_base & {42{~rst}};
            work_stride <= cfg_stride & {18{~rst}};
            work_width <= cfg_width & {13{~rst}};
            work_height <= cfg_height & {13{~rst}};
            work_root <= cfg_root & {28{~rst}};
        end
    end

    // Flush sequence
    // The flush is counted as done only after the B of every burst sent up to
    // two cycles after the acknowledge, since a burst decided in the
    // acknowledge cycle may still carry a page from before the flush. B
    // responses return in AW order, so counting them is enough.
    always @(posedge clk) begin
        if (rst) begin
            flush_state <= X_IDLE;
            flush_wanted <= 1'b0;
            flush_count <= 2'd0;
            flush_bursts <= 7'd0;
        end else begin
            if (flush_request | (start_ready & root_changed)) begin
                flush_wanted <= 1'b1;
            end
            case (flush_state)
                X_OPEN: begin
                    flush_count <= flush_count + 2'd1;
                    if (flush_count == 2'd1) begin
                        flush_state <= X_REQUEST;
                    end
                end

                X_REQUEST: begin
                    flush_count <= 2'd0;
                    flush_state <= xlat_flush_ack ? X_SETTLE : X_ACK;
                end

                X_ACK: begin
                    flush_count <= 2'd0;
                    if (xlat_flush_ack) begin
                        flush_state <= X_SETTLE;
                    end
                end

                X_SETTLE: begin
                    flush_count <= flush_count + 2'd1;
                    if (flush_count == 2'd2) begin
                        flush_bursts <= burst_outstanding - {6'd0, burst_b_done};
                        flush_state <= X_RESPONSES;
                    end
                end

                X_RESPONSES: begin
                    if (flush_bursts == 7'd0) begin
                        flush_state <= X_IDLE;
                    end else begin
                        flush_bursts <= flush_bursts - {6'd0, burst_b_done};
                    end
                end

                // Idle
                default: begin
                    if (flush_wanted) begin
                        flush_wanted <= flush_request;
                        flush_state <= X_OPEN;
                        flush_count <= 2'd0;
                    end
                end
            endcase
        end
    end

    // Root gate enables, open in reset
    always @(posedge clk) begin
        if (rst) begin
            pack_linger <= 5'd31;
            gate_pack <= 1'b1;
            gate_xlat <= 1'b1;
            gate_buf <= 1'b1;
        end else begin
            // The pixel side sees capture fall and writes its last pair
            // within about 5 pclk cycles, and the write pointer then takes 3
            // wclk cycles to cross, about 20 wclk cycles in all at the
            // nominal pclk. The packer clock runs 31 cycles after capture
            // falls, and at any pclk rate until wclk has seen the pixel gate
            // close and the FIFO empty, so that it takes those pairs.
            if (capture) begin
                pack_linger <= 5'd31;
            end else if (pack_linger != 5'd0) begin
                pack_linger <= pack_linger - 5'd1;
            end
            gate_pack <= pixel_rst | (frame_state == F_OPEN) | (frame_state == F_START) | capture | (pack_linger != 5'd0) | fifo_valid | pix_open | (pixel_quiet != 2'b11);
            gate_xlat <= (frame_state != F_IDLE) | flush_busy | ~xlat_idle;
            gate_buf <= (frame_state != F_IDLE) | burst_busy;
        end
    end

    // Counters
    // Each counter is written only when it counts or clears, with the
    // clear as a mask, so that every counter gets a clock gate of its own.
    wire counter_clear = rst | clear_request;

    always @(posedge clk) begin
        if (counter_clear | frame_done) begin
            frames <= (frames + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | burst_aw_accepted) begin
            bursts <= (bursts + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | cnt_lookup) begin
            lookups <= (lookups + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | cnt_lookup_cycle) begin
            lookup_cycles <= (lookup_cycles + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | cnt_miss) begin
            misses <= (misses + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | cnt_walk) begin
            walks <= (walks + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | burst_wbeat) begin
            wbeats <= (wbeats + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | burst_wbeat_cycle) begin
            wbeat_cycles <= (wbeat_cycles + 32'd1) & {32{~counter_clear}};
        end
    end

    always @(posedge clk) begin
        if (counter_clear | burst_fault) begin
            dropped <= (dropped + 32'd1) & {32{~counter_clear}};
        end
    end

    // Status
    assign st_busy = (frame_state != F_IDLE);
    assign st_flush_busy = flush_busy;
    assign st_idle = ~gate_pack & ~gate_xlat & ~gate_buf & ~pix_open;
    assign st_events = {sof_error, line_long, line_short, burst_write_error, burst_fault & burst_fault_walk, burst_fault & ~burst_fault_walk, frame_done};
    assign st_fault = burst_fault;
    assign st_fault_vpn = burst_fault_vpn;

endmodule
