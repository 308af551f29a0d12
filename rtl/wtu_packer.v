// Packs pixel pairs from the FIFO into 256-bit words for the buffer and keeps
// the line and frame counts of the working configuration. A short line is
// padded with zero pixels up to WIDTH and pairs past WIDTH are dropped. A
// zero word completes a line that would end in the middle of a burst, so
// every line is a whole number of bursts. A frame ends after HEIGHT lines, or
// at a line end once stop is asserted or the pixel side has been reset.
module wtu_packer (
    input  wire         clk,
    input  wire         rst,
    input  wire         pixel_rst,
    input  wire         frame_start,
    input  wire         stop,
    input  wire [12:0]  cfg_width,
    input  wire [12:0]  cfg_height,

    input  wire         fifo_valid,
    input  wire [65:0]  fifo_data,
    output wire         fifo_pop,

    output reg          out_valid,
    output reg  [255:0] out_data,
    input  wire         out_ready,

    output wire         done,
    output reg          event_short,
    output reg          event_long,
    output reg          event_sof
);

    localparam [2:0] S_IDLE = 3'd0;
    localparam [2:0] S_WAIT_SOF = 3'd1;
    localparam [2:0] S_LINE = 3'd2;
    localparam [2:0] S_PAD = 3'd3;
    localparam [2:0] S_DROP = 3'd4;

    reg  [2:0]  state;
    reg  [1:0]  lane;
    reg  [11:0] pair_count;
    reg  [9:0]  word_count;
    reg  [12:0] line_count;
    reg         ending;
    reg         held;
    reg         width_closed;

    wire [63:0] pair_data = fifo_data[63:0];
    wire        pair_sof = fifo_data[64];
    wire        pair_eol = fifo_data[65];

    // Line geometry
    wire [11:0] line_pairs = cfg_width[12:1];
    wire [8:0]  line_bursts = cfg_width[12:4] + {8'd0, |cfg_width[3:0]};
    wire [9:0]  line_words = {line_bursts, 1'b0};

    wire        out_free = ~out_valid | out_ready;
    wire [11:0] pairs_next = pair_count + 12'd1;
    wire        width_reached = (pairs_next == line_pairs);
    wire        short_end = pair_eol & ~width_reached;
    wire        word_full = (lane == 2'd3) | width_reached | pair_eol;
    wire        words_done = (word_count == line_words);
    wire [12:0] line_next = line_count + 13'd1;
    wire        frame_last = ending | stop | pixel_rst | (line_next == cfg_height);
    wire        line_empty = (pair_count == 12'd0);
    wire        halt_now = stop | pixel_rst;

    // Pair into the word
    wire take_first = (state == S_WAIT_SOF) & ~halt_now & fifo_valid & pair_sof & out_free;
    wire take_line = (state == S_LINE) & ~(halt_now & line_empty) & ~pixel_rst & fifo_valid & out_free;
    wire take = take_first | take_line;

    // FIFO pop
    reg pop_state;

    always @(*) begin
        case (state)
            S_WAIT_SOF: pop_state = ~halt_now & fifo_valid & (~pair_sof | out_free);
            S_LINE: pop_state = take_line & ~short_end;
            S_PAD: pop_state = words_done & held & fifo_valid;
            S_DROP: pop_state = ~pixel_rst & fifo_valid;
            default: pop_state = fifo_valid;
        endcase
    end

    // A first pair that ends its line stays in the FIFO until its pad ends,
    // as a short end in S_LINE does. WIDTH is at least 16, so a first pair
    // never reaches it.
    assign fifo_pop = pop_state & ~((state == S_WAIT_SOF) & pair_sof & pair_eol);

    // Word register
    always @(posedge clk) begin
        if (take) begin
            case (lane)
                2'd0: out_data <= {192'd0, pair_data};
                2'd1: out_data[127:64] <= pair_data;
                2'd2: out_data[191:128] <= pair_data;
                default: out_data[255:192] <= pair_data;
            endcase
        end else if ((state == S_PAD) & ~words_done & out_free) begin
            out_data <= 256'd0;
        end
    end

    // Line and frame control
    always @(posedge clk) begin
        if (rst) begin
            state <= S_IDLE;
            out_valid <= 1'b0;
            lane <= 2'd0;
            pair_count <= 12'd0;
            word_count <= 10'd0;
            line_count <= 13'd0;
            ending <= 1'b0;
            held <= 1'b0;
            width_closed <= 1'b0;
            event_short <= 1'b0;
            event_long <= 1'b0;
            event_sof <= 1'b0;
        end else begin
            event_short <= 1'b0;
            event_long <= 1'b0;
            event_sof <= 1'b0;
            if (out_ready) begin
                out_valid <= 1'b0;
            end

            if (take) begin
                pair_count <= pairs_next;
                if (word_full) begin
                    out_valid <= 1'b1;
                    word_count <= word_count + 10'd1;
                    lane <= 2'd0;
                end else begin
                    lane <= lane + 2'd1;
                end
                if (take_line & pair_sof) begin
                    event_sof <= 1'b1;
                end
                if (width_reached) begin
                    state <= S_PAD;
                    width_closed <= ~pair_eol;
                end else if (pair_eol) begin
                    state <= S_PAD;
                    width_closed <= 1'b0;
                    held <= 1'b1;
                    event_short <= 1'b1;
                end else begin
                    state <= S_LINE;
                end
            end

            case (state)
                // A pixel-side reset leaves a frame without pixels armed
                S_WAIT_SOF: begin
                    if (stop) begin
                        state <= S_IDLE;
                    end
                end

                S_LINE: begin
                    if (halt_now & line_empty) begin
                        state <= S_IDLE;
                    end else if (pixel_rst) begin
                        // The rest of the line arrives as zeros
                        state <= S_PAD;
                        ending <= 1'b1;
                        width_closed <= 1'b0;
                        event_short <= 1'b1;
                        if (lane != 2'd0) begin
                            out_valid <= 1'b1;
                            word_count <= word_count + 10'd1;
                            lane <= 2'd0;
                        end
                    end
                end

                S_PAD: begin
                    if (pixel_rst) begin
                        ending <= 1'b1;
                        held <= 1'b0;
                    end
                    if (words_done) begin
                        line_count <= line_next;
                        pair_count <= 12'd0;
                        word_count <= 10'd0;
                        lane <= 2'd0;
                        held <= 1'b0;
                        if (width_closed & ~pixel_rst) begin
                            state <= S_DROP;
                            ending <= frame_last;
                        end else if (frame_last) begin
                            state <= S_IDLE;
                        end else begin
                            state <= S_LINE;
                        end
                    end else if (out_free) begin
                        out_valid <= 1'b1;
                        word_count <= word_count + 10'd1;
                    end
                end

                // A long line runs to its pix_eol even after a disable,
                // since its extra pairs still belong to this frame.
                S_DROP: begin
                    if (pixel_rst) begin
                        state <= S_IDLE;
                    end else if (fifo_valid) begin
                        event_long <= 1'b1;
                        if (pair_sof) begin
                            event_sof <= 1'b1;
                        end
                        if (pair_eol) begin
                            state <= ending ? S_IDLE : S_LINE;
                        end
                    end
                end

                // Idle between frames
                default: begin
                    if (frame_start) begin
                        state <= S_WAIT_SOF;
                        lane <= 2'd0;
                        pair_count <= 12'd0;
                        word_count <= 10'd0;
                        line_count <= 13'd0;
                        ending <= 1'b0;
                        held <= 1'b0;
                    end
                end
            endcase
        end
    end

    assign done = (state == S_IDLE) & ~out_valid;

endmodule
