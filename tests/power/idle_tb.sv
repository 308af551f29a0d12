`timescale 1ns/1ps

// Writeback disabled with all three clocks running, for the idle power figure
module wtu_power_idle;

    localparam real WCLK_PERIOD = 1.111;
    localparam real PCLK_PERIOD = 3.367;
    localparam real RCLK_PERIOD = 20.0;
    localparam int RESET_CYCLES = 16;
    localparam real WINDOW_NS = 12000.0;
    localparam real WATCHDOG_NS = 40000.0;
    localparam bit [3:0] UNIT = 4'd6;

    localparam bit [7:0] REG_ID = 8'h00;
    localparam bit [7:0] REG_CTRL = 8'h01;
    localparam bit [7:0] REG_STATUS = 8'h02;
    localparam bit [7:0] REG_EVENTS = 8'h03;
    localparam bit [7:0] REG_BASE_LO = 8'h04;
    localparam bit [7:0] REG_BASE_HI = 8'h05;
    localparam bit [7:0] REG_STRIDE = 8'h06;
    localparam bit [7:0] REG_SIZE = 8'h07;
    localparam bit [7:0] REG_ROOT = 8'h08;

    localparam bit [31:0] STATUS_BUSY = 32'h1;
    localparam bit [31:0] STATUS_SYNCED = 32'h2;
    localparam bit [31:0] STATUS_FLUSH_BUSY = 32'h4;
    localparam bit [31:0] STATUS_IDLE = 32'h8;

    // Clocks
    // The three clocks start at unrelated phases.
    reg wclk = 1'b0;
    reg pclk = 1'b0;
    reg rclk = 1'b0;

    initial begin
        #0.3;
        forever #(WCLK_PERIOD / 2.0) wclk = ~wclk;
    end

    initial begin
        #1.7;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    initial begin
        #7.1;
        forever #(RCLK_PERIOD / 2.0) rclk = ~rclk;
    end

    // Ports
    reg wrst_n = 1'b0;
    reg prst_n = 1'b0;
    reg rrst_n = 1'b0;
    reg ring_in_valid = 1'b0;
    reg [15:0] ring_in_data = 16'd0;

    wire pix_halt;
    wire ring_out_valid;
    wire [15:0] ring_out_data;
    wire ring_irq;
    wire [15:0] scan_out;
    wire [3:0] m_axi_awid;
    wire [39:0] m_axi_awaddr;
    wire [7:0] m_axi_awlen;
    wire [2:0] m_axi_awsize;
    wire [1:0] m_axi_awburst;
    wire m_axi_awlock;
    wire [3:0] m_axi_awcache;
    wire [2:0] m_axi_awprot;
    wire [3:0] m_axi_awqos;
    wire m_axi_awvalid;
    wire [255:0] m_axi_wdata;
    wire [31:0] m_axi_wstrb;
    wire m_axi_wlast;
    wire m_axi_wvalid;
    wire m_axi_bready;
    wire [3:0] m_axi_arid;
    wire [39:0] m_axi_araddr;
    wire [7:0] m_axi_arlen;
    wire [2:0] m_axi_arsize;
    wire [1:0] m_axi_arburst;
    wire m_axi_arlock;
    wire [3:0] m_axi_arcache;
    wire [2:0] m_axi_arprot;
    wire [3:0] m_axi_arqos;
    wire m_axi_arvalid;
    wire m_axi_rready;

    // The fabric is ready and has nothing to return, the pixel source is
    // quiet and scan is off.
    wtu dut (
        .wclk(wclk), .wrst_n(wrst_n), .pclk(pclk), .prst_n(prst_n), .rclk(rclk), .rrst_n(rrst_n),
        .pix_valid(1'b0), .pix_data(64'd0), .pix_sof(1'b0), .pix_eol(1'b0), .pix_halt(pix_halt),
        .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data), .ring_irq(ring_irq),
        .scan_en(1'b0), .scan_mode(1'b0), .scan_in(16'd0), .scan_out(scan_out),
        .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
        .m_axi_awsize(m_axi_awsize), .m_axi_awburst(m_axi_awburst), .m_axi_awlock(m_axi_awlock),
        .m_axi_awcache(m_axi_awcache), .m_axi_awprot(m_axi_awprot), .m_axi_awqos(m_axi_awqos),
        .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(1'b1),
        .m_axi_wdata(m_axi_wdata), .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast),
        .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(1'b1),
        .m_axi_bid(4'd0), .m_axi_bresp(2'd0), .m_axi_bvalid(1'b0), .m_axi_bready(m_axi_bready),
        .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
        .m_axi_arsize(m_axi_arsize), .m_axi_arburst(m_axi_arburst), .m_axi_arlock(m_axi_arlock),
        .m_axi_arcache(m_axi_arcache), .m_axi_arprot(m_axi_arprot), .m_axi_arqos(m_axi_arqos),
        .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(1'b1),
        .m_axi_rid(4'd0), .m_axi_rdata(256'd0), .m_axi_rresp(2'd0), .m_axi_rlast(1'b0),
        .m_axi_rvalid(1'b0), .m_axi_rready(m_axi_rready)
    );

    task automatic fail(input string message);
        $display("IDLE FAIL at %0.1f ns: %s", $realtime, message);
        $finish;
    endtask

    // Ring
    // Words go in between rclk edges and come back one edge later.
    reg [15:0] returned [0:7];
    integer returned_count = 0;

    always @(posedge rclk) begin
        if (ring_out_valid) begin
            returned[returned_count % 8] <= ring_out_data;
            returned_count <= returned_count + 1;
        end
    end

    task automatic ring_packet(input bit [15:0] word0, input bit [15:0] word1, input bit [15:0] word2,
                               output bit [31:0] data);
        integer first;
        @(negedge rclk);
        first = returned_count;
        ring_in_valid = 1'b1;
        ring_in_data = word0;
        @(negedge rclk);
        ring_in_data = word1;
        @(negedge rclk);
        ring_in_data = word2;
        @(negedge rclk);
        ring_in_valid = 1'b0;
        ring_in_data = 16'd0;
        repeat (2) @(negedge rclk);
        if (returned_count - first != 3)
            fail($sformatf("packet %h %h %h: %0d words came back", word0, word1, word2, returned_count - first));
        if (returned[first % 8] != (word0 | 16'h0400))
            fail($sformatf("packet %h came back with header %h", word0, returned[first % 8]));
        data = {returned[(first + 1) % 8], returned[(first + 2) % 8]};
    endtask

    task automatic reg_write(input bit [7:0] addr, input bit [31:0] value);
        bit [31:0] unused;
        ring_packet({UNIT, 1'b1, 1'b0, 2'b00, addr}, value[31:16], value[15:0], unused);
    endtask

    task automatic reg_read(input bit [7:0] addr, output bit [31:0] value);
        ring_packet({UNIT, 1'b0, 1'b0, 2'b00, addr}, 16'd0, 16'd0, value);
    endtask

    task automatic expect_reg(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] expected);
        bit [31:0] value;
        reg_read(addr, value);
        if ((value & mask) != expected)
            fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", addr, value, expected, mask));
    endtask

    // Nothing may leave the AXI port or raise halt while writeback is disabled
    reg judging = 1'b0;

    always @(posedge wclk) begin
        if (judging && (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid))
            fail("an AXI request while writeback is disabled");
    end

    always @(posedge pclk) begin
        if (judging && pix_halt)
            fail("pix_halt is 1 while writeback is disabled");
    end

    // Run
    string vcd_file;
    bit [31:0] status;
    integer polls;
    realtime window_start;

    initial begin
        if (!$value$plusargs("vcd=%s", vcd_file))
            vcd_file = "idle.vcd";

        // All three resets for exactly the minimum length
        repeat (RESET_CYCLES) @(posedge rclk);
        @(negedge rclk);
        wrst_n = 1'b1;
        prst_n = 1'b1;
        rrst_n = 1'b1;
        repeat (4) @(posedge rclk);
        judging = 1'b1;

        // Frame set up as a driver leaves it, with ENABLE at 0
        expect_reg(REG_ID, 32'hFFFF_FFFF, 32'h5754_0001);
        reg_write(REG_BASE_LO, 32'h2468_0000);
        reg_write(REG_BASE_HI, 32'h0000_0012);
        reg_write(REG_STRIDE, 32'd20480);
        reg_write(REG_SIZE, {3'd0, 13'd2160, 3'd0, 13'd3840});
        reg_write(REG_ROOT, 32'h0001_2345);
        reg_write(REG_CTRL, 32'h0000_0006);
        expect_reg(REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0006);

        // Configuration across and every root gate closed
        polls = 0;
        do begin
            reg_read(REG_STATUS, status);
            polls = polls + 1;
            if (polls > 50)
                fail($sformatf("STATUS reads %08h, never synced and idle", status));
        end while ((status & (STATUS_SYNCED | STATUS_IDLE | STATUS_BUSY | STATUS_FLUSH_BUSY))
                   != (STATUS_SYNCED | STATUS_IDLE));
        repeat (10) @(posedge rclk);

        // Window
        window_start = $realtime;
        $dumpfile(vcd_file);
        $dumpvars(0, dut);
        #(WINDOW_NS - 1000.0);
        expect_reg(REG_STATUS, 32'h0000_000F, STATUS_SYNCED | STATUS_IDLE);
        expect_reg(REG_EVENTS, 32'hFFFF_FFFF, 32'd0);
        if ($realtime >= window_start + WINDOW_NS)
            fail("the closing reads ran past the window");
        #(window_start + WINDOW_NS - $realtime);
        $display("FIGURE idle_window_ns %0.0f", $realtime - window_start);
        $display("IDLE PASS");
        $finish;
    end

    initial begin
        #(WATCHDOG_NS);
        fail("watchdog");
    end

endmodule
