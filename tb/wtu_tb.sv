`timescale 1ns/1ps

// Self-checking testbench of the writeback translation unit, driven from its ports
module wtu_tb;

  // Register map
  localparam bit [7:0] REG_ID = 8'h00;
  localparam bit [7:0] REG_CTRL = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_EVENTS = 8'h03;
  localparam bit [7:0] REG_BASE_LO = 8'h04;
  localparam bit [7:0] REG_BASE_HI = 8'h05;
  localparam bit [7:0] REG_STRIDE = 8'h06;
  localparam bit [7:0] REG_SIZE = 8'h07;
  localparam bit [7:0] REG_ROOT = 8'h08;
  localparam bit [7:0] REG_FLUSH = 8'h09;
  localparam bit [7:0] REG_CNT_CLEAR = 8'h0A;
  localparam bit [7:0] REG_FAULT_VA_LO = 8'h0C;
  localparam bit [7:0] REG_FAULT_VA_HI = 8'h0D;
  localparam bit [7:0] REG_FRAMES = 8'h10;
  localparam bit [7:0] REG_BURSTS = 8'h11;
  localparam bit [7:0] REG_LOOKUPS = 8'h12;
  localparam bit [7:0] REG_LOOKUP_CYCLES = 8'h13;
  localparam bit [7:0] REG_MISSES = 8'h14;
  localparam bit [7:0] REG_WALKS = 8'h15;
  localparam bit [7:0] REG_WBEATS = 8'h16;
  localparam bit [7:0] REG_WBEAT_CYCLES = 8'h17;
  localparam bit [7:0] REG_DROPPED = 8'h18;

  localparam bit [31:0] ID_VALUE = 32'h5754_0001;
  localparam bit [31:0] CTRL_ENABLE = 32'h1;
  localparam bit [31:0] CTRL_IRQ_FRAME = 32'h2;
  localparam bit [31:0] CTRL_IRQ_ERROR = 32'h4;
  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_SYNCED = 32'h2;
  localparam bit [31:0] STATUS_FLUSH_BUSY = 32'h4;
  localparam bit [31:0] STATUS_IDLE = 32'h8;
  localparam bit [6:0]  EVENTS_ALL = 7'h7F;

  localparam real PCLK_PERIOD = 3.367;
  localparam real RCLK_PERIOD = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  HELD_PAIRS = 4;
  localparam int  WORKLOAD_LINES = 8;

  typedef struct {
    bit [47:0] base;
    int        stride;
    int        width;
    int        height;
    bit [27:0] root;
  } frame_t;

  typedef struct {
    bit [31:0] frames;
    bit [31:0] bursts;
    bit [31:0] lookups;
    bit [31:0] lookup_cycles;
    bit [31:0] misses;
    bit [31:0] walks;
    bit [31:0] wbeats;
    bit [31:0] wbeat_cycles;
    bit [31:0] dropped;
  } counters_t;

  // Clocks and resets
  real    wclk_period;
  real    pclk_phase;
  real    rclk_phase;
  logic   wclk;
  logic   pclk;
  logic   rclk;
  logic   wrst_n;
  logic   prst_n;
  logic   rrst_n;
  logic   scan_en;
  logic   scan_mode;
  logic [15:0] scan_in;
  string  test;
  bit [31:0] irq_mask;
  bit region_used [bit [21:0]];
  bit keep_events;
  bit [6:0] carried_events;
  bit carried_fault;
  bit [35:0] carried_fault_vpn;

  // Ports
  wire         pix_valid;
  wire [63:0]  pix_data;
  wire         pix_sof;
  wire         pix_eol;
  wire         pix_halt;
  wire         ring_in_valid;
  wire [15:0]  ring_in_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire         ring_irq;
  wire [15:0]  scan_out;
  wire [3:0]   m_axi_awid;
  wire [39:0]  m_axi_awaddr;
  wire [7:0]   m_axi_awlen;
  wire [2:0]   m_axi_awsize;
  wire [1:0]   m_axi_awburst;
  wire         m_axi_awlock;
  wire [3:0]   m_axi_awcache;
  wire [2:0]   m_axi_awprot;
  wire [3:0]   m_axi_awqos;
  wire         m_axi_awvalid;
  wire         m_axi_awready;
  wire [255:0] m_axi_wdata;
  wire [31:0]  m_axi_wstrb;
  wire         m_axi_wlast;
  wire         m_axi_wvalid;
  wire         m_axi_wready;
  wire [3:0]   m_axi_bid;
  wire [1:0]   m_axi_bresp;
  wire         m_axi_bvalid;
  wire         m_axi_bready;
  wire [3:0]   m_axi_arid;
  wire [39:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arlock;
  wire [3:0]   m_axi_arcache;
  wire [2:0]   m_axi_arprot;
  wire [3:0]   m_axi_arqos;
  wire         m_axi_arvalid;
  wire         m_axi_arready;
  wire [3:0]   m_axi_rid;
  wire [255:0] m_axi_rdata;
  wire [1:0]   m_axi_rresp;
  wire         m_axi_rlast;
  wire         m_axi_rvalid;
  wire         m_axi_rready;

  wtu dut (
    .wclk           (wclk),
    .wrst_n         (wrst_n),
    .pclk           (pclk),
    .prst_n         (prst_n),
    .rclk           (rclk),
    .rrst_n         (rrst_n),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_sof        (pix_sof),
    .pix_eol        (pix_eol),
    .pix_halt       (pix_halt),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_irq       (ring_irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_awqos    (m_axi_awqos),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready)
  );

  // The fabric's reset is the AXI port's reset
  wtu_tb_axi u_axi (
    .clk     (wclk),
    .rst_n   (wrst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awlock  (m_axi_awlock),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awqos   (m_axi_awqos),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

  wtu_tb_pixel u_pixel (
    .clk   (pclk),
    .valid (pix_valid),
    .data  (pix_data),
    .sof   (pix_sof),
    .eol   (pix_eol),
    .halt  (pix_halt)
  );

  wtu_tb_ring u_ring (
    .clk       (rclk),
    .rst_n     (rrst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  wtu_ref u_ref ();

  // wclk takes its period from +period_ns, the others from the specification
  initial begin
    wclk = 0;
    if (!$value$plusargs("period_ns=%f", wclk_period)) begin
      wclk_period = 1.111;
    end
    forever begin
      #(wclk_period / 2.0);
      wclk = ~wclk;
    end
  end

  // A step may slow pclk to the lowest rate that the specification allows
  real pclk_period = PCLK_PERIOD;

  initial begin
    pclk = 0;
    pclk_phase = real'($urandom_range(3000)) / 1000.0;
    #(pclk_phase);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  initial begin
    rclk = 0;
    rclk_phase = real'($urandom_range(19000)) / 1000.0;
    #(rclk_phase);
    forever begin
      #(RCLK_PERIOD / 2.0);
      rclk = ~rclk;
    end
  end

  // pix_halt is 1 while either the pclk or the wclk side is in reset
  int pclk_reset_cycles;
  int rclk_reset_cycles;
  bit judge_resets;

  always @(posedge pclk) begin
    pclk_reset_cycles <= (!prst_n || !wrst_n) ? pclk_reset_cycles + 1 : 0;
    if (judge_resets && pclk_reset_cycles >= 6 && !pix_halt) begin
      fail("pix_halt is 0 while the pixel or wclk side is in reset");
    end
  end

  always @(posedge rclk) begin
    rclk_reset_cycles <= !rrst_n ? rclk_reset_cycles + 1 : 0;
    if (judge_resets && rclk_reset_cycles >= 4 && ring_irq) begin
      fail("ring_irq is 1 while the register side is in reset");
    end
  end

  // Messages
  function automatic string now();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  // $finish ends the run only at the end of the time step, so a run that
  // failed late in a step could still reach its pass line in that step.
  bit failed = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s at %s: %s", test, now(), message);
    failed = 1;
    $finish;
  endtask

  task automatic note(input string message);
    $display("bench: %s at %s: %s", test, now(), message);
  endtask

  // Register access
  task automatic reg_write(input bit [7:0] addr, input bit [31:0] data);
    u_ring.write(addr, data);
  endtask

  task automatic reg_read(input bit [7:0] addr, output bit [31:0] data);
    u_ring.read(addr, data);
  endtask

  task automatic do_expect_reg(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] value, input string what);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
    end
  endtask

  task automatic do_wait_status(input bit [31:0] mask, input bit [31:0] value, input real timeout_ns, input string what);
    bit [31:0] data;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_STATUS, data);
      if ((data & mask) == value) begin
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS reads %08h after %0.0f ns, waiting for %08h under mask %08h",
                       what, data, timeout_ns, value, mask));
      end
    end
  endtask

  task automatic rclk_cycles(input int count);
    repeat (count) @(posedge rclk);
  endtask

  task automatic do_read_counters(output counters_t counters);
    reg_read(REG_FRAMES, counters.frames);
    reg_read(REG_BURSTS, counters.bursts);
    reg_read(REG_LOOKUPS, counters.lookups);
    reg_read(REG_LOOKUP_CYCLES, counters.lookup_cycles);
    reg_read(REG_MISSES, counters.misses);
    reg_read(REG_WALKS, counters.walks);
    reg_read(REG_WBEATS, counters.wbeats);
    reg_read(REG_WBEAT_CYCLES, counters.wbeat_cycles);
    reg_read(REG_DROPPED, counters.dropped);
  endtask

  task automatic do_clear_counters();
    counters_t counters;
    reg_write(REG_CNT_CLEAR, $urandom);
    rclk_cycles(20);
    do_read_counters(counters);
    if (counters.frames != 0 || counters.bursts != 0 || counters.lookups != 0 || counters.lookup_cycles != 0
        || counters.misses != 0 || counters.walks != 0 || counters.wbeats != 0 || counters.wbeat_cycles != 0
        || counters.dropped != 0) begin
      fail($sformatf("counters after CNT_CLEAR: frames %0d bursts %0d lookups %0d lookup cycles %0d misses %0d walks %0d wbeats %0d wbeat cycles %0d dropped %0d",
                     counters.frames, counters.bursts, counters.lookups, counters.lookup_cycles, counters.misses,
                     counters.walks, counters.wbeats, counters.wbeat_cycles, counters.dropped));
    end
  endtask

  // Resets
  task automatic assert_resets(input bit wclk_side, input bit pclk_side, input bit rclk_side);
    if (wclk_side) begin
      wrst_n = 0;
    end
    if (pclk_side) begin
      prst_n = 0;
    end
    if (rclk_side) begin
      rrst_n = 0;
    end
  endtask

  task automatic release_resets(input bit wclk_side, input bit pclk_side, input bit rclk_side);
    if (wclk_side) begin
      wrst_n = 1;
    end
    if (pclk_side) begin
      prst_n = 1;
    end
    if (rclk_side) begin
      rrst_n = 1;
    end
  endtask

  // Holds the chosen resets for exactly the specification's minimum, starting between rclk edges
  task automatic pulse_resets(input bit wclk_side, input bit pclk_side, input bit rclk_side);
    @(negedge rclk);
    #(3.1);
    assert_resets(wclk_side, pclk_side, rclk_side);
    if (rclk_side) begin
      u_ring.listening = 0;
    end
    #(RESET_CYCLES * RCLK_PERIOD);
    release_resets(wclk_side, pclk_side, rclk_side);
    if (rclk_side) begin
      u_ring.flush();
    end
  endtask

  // From the fourth rclk edge after rrst_n rises every ring word is handled.
  // Called between edges, it returns at the second edge, and a packet begun
  // then has its header taken at the fourth.
  task automatic ring_ready_after_reset();
    rclk_cycles(2);
  endtask

  task automatic do_bring_up();
    do_expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after reset");
    u_ring.pass({4'd5, 1'b0, 1'b0, 2'b00, REG_STATUS}, 16'($urandom), 16'($urandom));
    u_ring.pass({4'd6, 1'b1, 1'b1, 2'b00, REG_CTRL}, 16'($urandom), 16'($urandom));
    u_ring.pass({4'd6, 1'b0, 1'b1, 2'b00, REG_ID}, 16'($urandom), 16'($urandom));
    reg_write(REG_ID, $urandom);
    do_expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write to it");
    reg_write(8'h1F, $urandom);
    do_expect_reg(8'h1F, 32'hFFFF_FFFF, 0, "unmapped register");
    do_wait_status(STATUS_SYNCED | STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_SYNCED, 4000, "configuration synced after reset");
    do_wait_status(STATUS_IDLE, STATUS_IDLE, 4000, "idle after reset");
    do_expect_reg(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after reset");
    do_expect_reg(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS after reset");
    if (pix_halt) begin
      fail("pix_halt is 1 while writeback is disabled after reset");
    end
  endtask

  task automatic power_on();
    judge_resets = 1;
    @(posedge rclk);
    #(3.1 + RESET_CYCLES * RCLK_PERIOD);
    release_resets(1, 1, 1);
    ring_ready_after_reset();
    bring_up();
  endtask

  // Page tables and frames
  function automatic bit [27:0] new_root();
    return u_axi.new_table(0);
  endfunction

  // Each frame gets its own 64 MB of VA, at a random place
  function automatic bit [47:0] new_region(input bit [11:0] offset);
    bit [21:0] region;
    do begin
      region = 22'($urandom);
    end while (region_used.exists(region) || region == 22'h3FFFFF);
    region_used[region] = 1;
    return {region, 26'd0} + 48'(offset);
  endfunction

  // A region with VA bit 39 clear, whose twin with the bit set is free too
  function automatic bit [47:0] new_twin_region(input bit [11:0] offset);
    bit [21:0] region;
    do begin
      region = 22'($urandom);
      region[13] = 0;
    end while (region_used.exists(region) || region_used.exists(region | 22'h2000));
    region_used[region] = 1;
    region_used[region | 22'h2000] = 1;
    return {region, 26'd0} + 48'(offset);
  endfunction

  function automatic frame_t make_frame(input bit [47:0] base, input int stride, input int width,
                                        input int height, input bit [27:0] root);
    frame_t f;
    f.base = base;
    f.stride = stride;
    f.width = width;
    f.height = height;
    f.root = root;
    return f;
  endfunction

  function automatic void frame_pages(input frame_t f, input int first, input int count, ref bit [35:0] pages [$]);
    u_ref.set_frame(f.base, f.stride, f.width, f.height);
    u_ref.frame_pages(first, count, pages);
  endfunction

  // Maps each page of the lines that no valid leaf covers yet
  function automatic void map_lines(input frame_t f, input int first, input int count);
    bit [35:0] pages [$];
    bit [1:0] state;
    bit [27:0] ppn;
    bit [39:0] leaf;
    frame_pages(f, first, count, pages);
    foreach (pages[i]) begin
      u_axi.walk(f.root, pages[i], state, ppn, leaf);
      if (state != 1) begin
        u_axi.map_page(f.root, pages[i], u_axi.new_page());
      end
    end
  endfunction

  function automatic void map_frame(input frame_t f);
    map_lines(f, 0, f.height);
  endfunction

  // Gives every page of the lines a new physical page
  function automatic void remap_lines(input frame_t f, input int first, input int count);
    bit [35:0] pages [$];
    frame_pages(f, first, count, pages);
    foreach (pages[i]) begin
      u_axi.map_page(f.root, pages[i], u_axi.new_page());
    end
  endfunction

  // The reference model takes the translations as the tables stand now
  function automatic void load_translations(input frame_t f);
    bit [35:0] pages [$];
    bit [1:0] state;
    bit [27:0] ppn;
    bit [39:0] leaf;
    u_ref.clear_pages();
    frame_pages(f, 0, f.height, pages);
    foreach (pages[i]) begin
      u_axi.walk(f.root, pages[i], state, ppn, leaf);
      u_ref.set_page(pages[i], state, ppn);
    end
    u_ref.write_error_page = u_axi.write_error_page;
  endfunction

  function automatic bit [39:0] leaf_of(input frame_t f, input bit [35:0] vpn);
    bit [1:0] state;
    bit [27:0] ppn;
    bit [39:0] leaf;
    u_axi.walk(f.root, vpn, state, ppn, leaf);
    return leaf;
  endfunction

  // Writes the frame registers with noise in the fields that read 0, and reads them back
  task automatic do_write_frame(input frame_t f);
    bit [31:0] noise;
    noise = $urandom;
    reg_write(REG_BASE_LO, {f.base[31:6], noise[5:0]});
    reg_write(REG_BASE_HI, {noise[31:16], f.base[47:32]});
    reg_write(REG_STRIDE, {noise[31:24], 18'(f.stride >> 6), noise[5:0]});
    reg_write(REG_SIZE, {noise[31:29], 13'(f.height), noise[15:13], 13'(f.width) | 13'(noise[0])});
    reg_write(REG_ROOT, {noise[31:28], f.root});
    do_expect_reg(REG_BASE_LO, 32'hFFFF_FFFF, {f.base[31:6], 6'd0}, "BASE_LO read back");
    do_expect_reg(REG_BASE_HI, 32'hFFFF_FFFF, {16'd0, f.base[47:32]}, "BASE_HI read back");
    do_expect_reg(REG_STRIDE, 32'hFFFF_FFFF, {8'd0, 18'(f.stride >> 6), 6'd0}, "STRIDE read back");
    do_expect_reg(REG_SIZE, 32'hFFFF_FFFF, {3'd0, 13'(f.height), 3'd0, 13'(f.width)}, "SIZE read back");
    do_expect_reg(REG_ROOT, 32'hFFFF_FFFF, {4'd0, f.root}, "ROOT read back");
  endtask

  task automatic do_clear_events();
    reg_write(REG_EVENTS, 32'hFFFF_FFFF);
    do_expect_reg(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS after clearing");
  endtask

  // Sets up and enables a frame, and returns once it is armed
  task automatic do_start_frame(input frame_t f);
    do_write_frame(f);
    if (!keep_events) begin
      do_clear_events();
    end
    do_enable();
  endtask

  task automatic do_enable();
    reg_write(REG_CTRL, irq_mask | CTRL_ENABLE | ($urandom & 32'hFFFF_FFF8));
    do_expect_reg(REG_CTRL, 32'hFFFF_FFFF, irq_mask | CTRL_ENABLE, "CTRL read back");
    do_wait_status(STATUS_BUSY | STATUS_FLUSH_BUSY | STATUS_SYNCED, STATUS_BUSY | STATUS_SYNCED, 20000, "frame armed");
    rclk_cycles(2);
  endtask

  task automatic queue_frame(input frame_t f);
    u_pixel.hold_last = HELD_PAIRS;
    u_pixel.add_frame(f.width, f.height);
  endtask

  task automatic wait_holding(input real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (!u_pixel.holding()) begin
      @(posedge pclk);
      if ($realtime > deadline) begin
        fail($sformatf("pixel source still has %0d pairs after %0.0f ns", u_pixel.queue.size(), timeout_ns));
      end
    end
  endtask

  // Clears ENABLE while the last line is in progress, so the frame ends where it would anyway
  task automatic do_finish_frame(input real timeout_ns);
    wait_holding(timeout_ns);
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(1000000);
    do_wait_drained(timeout_ns);
  endtask

  task automatic do_wait_drained(input real timeout_ns);
    do_wait_status(STATUS_BUSY, 0, timeout_ns, "frame drained");
    rclk_cycles(12);
  endtask

  // Checks
  task automatic do_check_image(input string what);
    bit [34:0]  key;
    bit [39:0]  addr;
    bit [255:0] got;
    bit [255:0] want;
    bit [31:0]  mask;
    int         beats;
    beats = 0;
    if (u_ref.image_mask.first(key)) begin
      do begin
        beats++;
        mask = u_ref.image_mask[key];
        if (!u_axi.written.exists(key)) begin
          fail($sformatf("%s: beat at PA %h (line %0d, burst %0d) was never written",
                         what, {key, 5'd0}, u_ref.image_line[key], u_ref.image_burst[key]));
        end
        if (u_axi.written[key] != mask) begin
          fail($sformatf("%s: beat at PA %h (line %0d, burst %0d) written with strobes %08h, expected %08h",
                         what, {key, 5'd0}, u_ref.image_line[key], u_ref.image_burst[key], u_axi.written[key], mask));
        end
        got = u_axi.read_line(key);
        want = u_ref.image[key];
        for (int i = 0; i < 32; i++) begin
          if (mask[i] && got[8 * i +: 8] != want[8 * i +: 8]) begin
            fail($sformatf("%s: beat at PA %h (line %0d, burst %0d) byte %0d is %02h, expected %02h; beat %h, expected %h",
                           what, {key, 5'd0}, u_ref.image_line[key], u_ref.image_burst[key], i,
                           got[8 * i +: 8], want[8 * i +: 8], got, want));
          end
        end
      end while (u_ref.image_mask.next(key));
    end
    if (u_axi.written.first(key)) begin
      do begin
        if (!u_ref.image_mask.exists(key)) begin
          fail($sformatf("%s: stray write at PA %h with strobes %08h", what, {key, 5'd0}, u_axi.written[key]));
        end
      end while (u_axi.written.next(key));
    end
    if (u_ref.burst_count.first(addr)) begin
      do begin
        if (!u_axi.aw_count_at.exists(addr) || u_axi.aw_count_at[addr] != u_ref.burst_count[addr]) begin
          fail($sformatf("%s: burst at PA %h issued %0d times, expected %0d", what, addr,
                         u_axi.aw_count_at.exists(addr) ? u_axi.aw_count_at[addr] : 0, u_ref.burst_count[addr]));
        end
      end while (u_ref.burst_count.next(addr));
    end
    if (u_axi.aw_count_at.first(addr)) begin
      do begin
        if (!u_ref.burst_count.exists(addr)) begin
          fail($sformatf("%s: burst at PA %h was not expected at all", what, addr));
        end
      end while (u_axi.aw_count_at.next(addr));
    end
  endtask

  task automatic do_check_transactions(input string what);
    if (u_axi.aw_total != u_ref.bursts) begin
      fail($sformatf("%s: %0d AW handshakes, expected %0d bursts", what, u_axi.aw_total, u_ref.bursts));
    end
    if (u_axi.w_total != 2 * u_axi.aw_total) begin
      fail($sformatf("%s: %0d W beats for %0d bursts", what, u_axi.w_total, u_axi.aw_total));
    end
    if (u_axi.b_total != u_axi.aw_total) begin
      fail($sformatf("%s: %0d B handshakes for %0d bursts", what, u_axi.b_total, u_axi.aw_total));
    end
    if (u_axi.b_error_total != u_ref.write_errors) begin
      fail($sformatf("%s: %0d error responses, expected %0d", what, u_axi.b_error_total, u_ref.write_errors));
    end
    if (u_axi.ar_total != u_axi.r_total) begin
      fail($sformatf("%s: %0d AR handshakes but %0d R handshakes", what, u_axi.ar_total, u_axi.r_total));
    end
    if (!u_axi.idle()) begin
      fail($sformatf("%s: transactions still open at the fabric after the frame drained", what));
    end
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
      fail($sformatf("%s: AXI valid still high after the frame drained (aw %b w %b ar %b)",
                     what, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid));
    end
  endtask

  // With a fresh TLB and no fault, every page of the frame is walked exactly once
  task automatic do_check_walks(input frame_t f, input counters_t delta, input string what);
    bit [35:0] pages [$];
    bit [39:0] leaf;
    int count;
    frame_pages(f, 0, f.height, pages);
    foreach (pages[i]) begin
      leaf = leaf_of(f, pages[i]);
      count = u_axi.ar_count_at.exists(leaf) ? u_axi.ar_count_at[leaf] : 0;
      if (count != 1) begin
        fail($sformatf("%s: page VA %h walked %0d times, expected once", what, {pages[i], 12'd0}, count));
      end
    end
    if (delta.walks != pages.size()) begin
      fail($sformatf("%s: WALKS counted %0d walks for %0d pages", what, delta.walks, pages.size()));
    end
  endtask

  function automatic counters_t difference(input counters_t latest, input counters_t prior);
    counters_t delta;
    delta.frames = latest.frames - prior.frames;
    delta.bursts = latest.bursts - prior.bursts;
    delta.lookups = latest.lookups - prior.lookups;
    delta.lookup_cycles = latest.lookup_cycles - prior.lookup_cycles;
    delta.misses = latest.misses - prior.misses;
    delta.walks = latest.walks - prior.walks;
    delta.wbeats = latest.wbeats - prior.wbeats;
    delta.wbeat_cycles = latest.wbeat_cycles - prior.wbeat_cycles;
    delta.dropped = latest.dropped - prior.dropped;
    return delta;
  endfunction

  task automatic check_counters(input counters_t delta, input string what);
    if (delta.frames != u_ref.frames) begin
      fail($sformatf("%s: FRAMES counted %0d, expected %0d", what, delta.frames, u_ref.frames));
    end
    if (delta.bursts != u_ref.bursts) begin
      fail($sformatf("%s: BURSTS counted %0d, expected %0d", what, delta.bursts, u_ref.bursts));
    end
    if (delta.dropped != u_ref.dropped) begin
      fail($sformatf("%s: DROPPED counted %0d, expected %0d", what, delta.dropped, u_ref.dropped));
    end
    if (delta.wbeats > 2 * delta.bursts || delta.wbeat_cycles < delta.wbeats) begin
      fail($sformatf("%s: WBEATS %0d and WBEAT_CYCLES %0d do not fit %0d bursts",
                     what, delta.wbeats, delta.wbeat_cycles, delta.bursts));
    end
    if (delta.lookups > delta.lookup_cycles || delta.misses > delta.lookups || delta.walks > delta.misses) begin
      fail($sformatf("%s: LOOKUPS %0d, LOOKUP_CYCLES %0d, MISSES %0d and WALKS %0d are inconsistent",
                     what, delta.lookups, delta.lookup_cycles, delta.misses, delta.walks));
    end
  endtask

  task automatic do_check_events(input string what);
    bit [31:0] events;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] control;
    bit expected_irq;
    bit [6:0] expected;
    bit [35:0] fault_vpn;
    expected = u_ref.events | carried_events;
    fault_vpn = carried_fault ? carried_fault_vpn : u_ref.fault_vpn;
    reg_read(REG_EVENTS, events);
    if (events != {25'd0, expected}) begin
      fail($sformatf("%s: EVENTS reads %02h, expected %02h", what, events, expected));
    end
    if (u_ref.fault_valid || carried_fault) begin
      reg_read(REG_FAULT_VA_LO, low);
      reg_read(REG_FAULT_VA_HI, high);
      if ({high[15:0], low[31:12]} != fault_vpn || low[11:0] != 0 || high[31:16] != 0) begin
        fail($sformatf("%s: FAULT_VA reads %08h %08h, expected VA %h", what, high, low, {fault_vpn, 12'd0}));
      end
    end
    reg_read(REG_CTRL, control);
    expected_irq = (events[0] && control[1]) || (|events[6:1] && control[2]);
    if (ring_irq != expected_irq) begin
      fail($sformatf("%s: ring_irq is %b with EVENTS %02h and CTRL %08h", what, ring_irq, events, control));
    end
  endtask

  // Predicts the log of sent pairs and checks memory, fabric, counters and events
  task automatic do_check_frame(input counters_t prior, input int stop_lines, input int frame_limit,
                             input string what);
    counters_t latest;
    u_ref.clear_results();
    u_ref.predict(u_pixel.sent, stop_lines, frame_limit);
    do_check_image(what);
    do_check_transactions(what);
    do_read_counters(latest);
    check_counters(difference(latest, prior), what);
    do_check_events(what);
    note($sformatf("%s: %0d lines, %0d bursts, %0d dropped, events %02h", what, u_ref.lines, u_ref.bursts,
                   u_ref.dropped, u_ref.events));
  endtask

  // One frame from set-up to check, the common case
  task automatic do_run_frame(input frame_t f, input bit fresh, input string what);
    counters_t prior;
    counters_t latest;
    do_read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    do_start_frame(f);
    queue_frame(f);
    do_finish_frame(200000);
    do_check_frame(prior, -1, 1, what);
    if (fresh) begin
      do_read_counters(latest);
      do_check_walks(f, difference(latest, prior), what);
    end
  endtask


  // The steps below run in one service process, so that each is compiled once
  // rather than at every call. The tasks of the same names hand over their
  // arguments and wait for the step to finish.
  typedef enum int {
    CALL_RUN_FRAME, CALL_CHECK_FRAME, CALL_START_FRAME, CALL_FINISH_FRAME, CALL_ENABLE, CALL_WRITE_FRAME,
    CALL_READ_COUNTERS, CALL_CLEAR_COUNTERS, CALL_CHECK_WALKS, CALL_BRING_UP, CALL_CHECK_CLEAN_STATE,
    CALL_WAIT_STATUS, CALL_EXPECT_REG, CALL_CHECK_IMAGE, CALL_CHECK_TRANSACTIONS, CALL_CHECK_EVENTS,
    CALL_WAIT_DRAINED, CALL_CLEAR_EVENTS
  } call_t;

  call_t     call_kind;
  frame_t    call_frame;
  counters_t call_counters;
  int        call_stop;
  int        call_limit;
  bit        call_fresh;
  string     call_what;
  real       call_timeout;
  bit [7:0]  call_addr;
  bit [31:0] call_mask;
  bit [31:0] call_value;
  int        calls_issued;
  int        calls_served;
  event      call_requested;
  event      call_answered;

  initial begin
    calls_issued = 0;
    calls_served = 0;
    forever begin
      while (calls_served == calls_issued) begin
        @(call_requested);
      end
      case (call_kind)
        CALL_RUN_FRAME: do_run_frame(call_frame, call_fresh, call_what);
        CALL_CHECK_FRAME: do_check_frame(call_counters, call_stop, call_limit, call_what);
        CALL_START_FRAME: do_start_frame(call_frame);
        CALL_FINISH_FRAME: do_finish_frame(call_timeout);
        CALL_ENABLE: do_enable();
        CALL_WRITE_FRAME: do_write_frame(call_frame);
        CALL_READ_COUNTERS: do_read_counters(call_counters);
        CALL_CLEAR_COUNTERS: do_clear_counters();
        CALL_CHECK_WALKS: do_check_walks(call_frame, call_counters, call_what);
        CALL_BRING_UP: do_bring_up();
        CALL_CHECK_CLEAN_STATE: do_check_clean_state(call_what);
        CALL_WAIT_STATUS: do_wait_status(call_mask, call_value, call_timeout, call_what);
        CALL_EXPECT_REG: do_expect_reg(call_addr, call_mask, call_value, call_what);
        CALL_CHECK_IMAGE: do_check_image(call_what);
        CALL_CHECK_TRANSACTIONS: do_check_transactions(call_what);
        CALL_CHECK_EVENTS: do_check_events(call_what);
        CALL_WAIT_DRAINED: do_wait_drained(call_timeout);
        CALL_CLEAR_EVENTS: do_clear_events();
        default: fail("unknown service call");
      endcase
      calls_served++;
      -> call_answered;
    end
  end

  task automatic invoke(input call_t kind);
    int ticket;
    if (calls_served != calls_issued) begin
      fail("two service calls at once");
    end
    call_kind = kind;
    ticket = calls_issued;
    calls_issued++;
    -> call_requested;
    while (calls_served <= ticket) begin
      @(call_answered);
    end
  endtask

  task automatic run_frame(input frame_t f, input bit fresh, input string what);
    call_frame = f;
    call_fresh = fresh;
    call_what = what;
    invoke(CALL_RUN_FRAME);
  endtask

  task automatic check_frame(input counters_t prior, input int stop_lines, input int frame_limit, input string what);
    call_counters = prior;
    call_stop = stop_lines;
    call_limit = frame_limit;
    call_what = what;
    invoke(CALL_CHECK_FRAME);
  endtask

  task automatic start_frame(input frame_t f);
    call_frame = f;
    invoke(CALL_START_FRAME);
  endtask

  task automatic finish_frame(input real timeout_ns);
    call_timeout = timeout_ns;
    invoke(CALL_FINISH_FRAME);
  endtask

  task automatic enable();
    invoke(CALL_ENABLE);
  endtask

  task automatic write_frame(input frame_t f);
    call_frame = f;
    invoke(CALL_WRITE_FRAME);
  endtask

  task automatic read_counters(output counters_t counters);
    invoke(CALL_READ_COUNTERS);
    counters = call_counters;
  endtask

  task automatic clear_counters();
    invoke(CALL_CLEAR_COUNTERS);
  endtask

  task automatic check_walks(input frame_t f, input counters_t delta, input string what);
    call_frame = f;
    call_counters = delta;
    call_what = what;
    invoke(CALL_CHECK_WALKS);
  endtask

  task automatic bring_up();
    invoke(CALL_BRING_UP);
  endtask

  task automatic check_clean_state(input string what);
    call_what = what;
    invoke(CALL_CHECK_CLEAN_STATE);
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input real timeout_ns, input string what);
    call_mask = mask;
    call_value = value;
    call_timeout = timeout_ns;
    call_what = what;
    invoke(CALL_WAIT_STATUS);
  endtask

  task automatic expect_reg(input bit [7:0] addr, input bit [31:0] mask, input bit [31:0] value, input string what);
    call_addr = addr;
    call_mask = mask;
    call_value = value;
    call_what = what;
    invoke(CALL_EXPECT_REG);
  endtask

  task automatic check_image(input string what);
    call_what = what;
    invoke(CALL_CHECK_IMAGE);
  endtask

  task automatic check_transactions(input string what);
    call_what = what;
    invoke(CALL_CHECK_TRANSACTIONS);
  endtask

  task automatic check_events(input string what);
    call_what = what;
    invoke(CALL_CHECK_EVENTS);
  endtask

  task automatic wait_drained(input real timeout_ns);
    call_timeout = timeout_ns;
    invoke(CALL_WAIT_DRAINED);
  endtask

  task automatic clear_events();
    invoke(CALL_CLEAR_EVENTS);
  endtask

  // Sustained workload: 3840-pixel lines, a TLB miss on every page, 100-cycle fabric latency
  task automatic test_workload();
    frame_t f;
    counters_t prior;
    counters_t latest;
    power_on();
    u_axi.read_latency = 100;
    u_axi.write_latency = 100;
    f = make_frame(new_region(12'h800), 20480, 3840, WORKLOAD_LINES, new_root());
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.halt_cycles = 0;
    u_pixel.counting = 1;
    queue_frame(f);
    finish_frame(400000);
    u_pixel.counting = 0;
    $display("FIGURE halt_cycles %0d", u_pixel.halt_cycles);
    check_frame(prior, -1, 1, "workload frame");
    read_counters(latest);
    check_walks(f, difference(latest, prior), "workload frame");
  endtask

  // Lookup rate over a frame whose lines touch 8 pages each
  task automatic test_lookup_rate();
    frame_t f;
    frame_t twin;
    counters_t zero;
    counters_t prior;
    counters_t latest;
    counters_t delta;
    bit [35:0] pages [$];
    power_on();
    u_axi.read_latency = 100;
    u_axi.write_latency = 60;
    f = make_frame(new_twin_region(12'hFC0), 32768, 6176, 2, new_root());
    frame_pages(f, 0, 1, pages);
    if (pages.size() != 8) begin
      fail($sformatf("the frame's line touches %0d pages, not 8", pages.size()));
    end
    map_frame(f);
    clear_counters();
    zero = '{default: 0};
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    queue_frame(f);
    finish_frame(400000);
    check_frame(zero, -1, 1, "8-page frame");
    read_counters(latest);
    check_walks(f, latest, "8-page frame");
    if (latest.lookup_cycles == 0 || latest.lookups < 16) begin
      fail($sformatf("LOOKUPS %0d in %0d LOOKUP_CYCLES for 16 page slots", latest.lookups, latest.lookup_cycles));
    end
    note($sformatf("LOOKUPS %0d, LOOKUP_CYCLES %0d, MISSES %0d, WALKS %0d", latest.lookups, latest.lookup_cycles,
                   latest.misses, latest.walks));
    $display("FIGURE lookup_pct %0d", (100 * longint'(latest.lookups)) / longint'(latest.lookup_cycles));

    // Warm TLB: every lookup hits, one per cycle, so outcomes of neighbouring
    // slots reach L2 in consecutive cycles
    read_counters(prior);
    run_frame(f, 0, "8-page frame with a warm TLB");
    read_counters(latest);
    delta = difference(latest, prior);
    if (delta.misses != 0 || delta.walks != 0) begin
      fail($sformatf("8-page frame with a warm TLB: MISSES %0d and WALKS %0d, expected none", delta.misses, delta.walks));
    end

    // The twin region differs only in VA bit 39, so its walks meet the walk
    // cache entries of the first frame at the same index and must miss them
    twin = f;
    twin.base = f.base | (48'(1) << 39);
    map_frame(twin);
    run_frame(twin, 1, "8-page frame in the twin region");

    replacement(f.base);

    narrow_frame();
  endtask

  // Narrow lines with a TLB miss on every page: STRIDE 4096 gives each line
  // a page of its own, and R and B take 100 cycles as in the workload. Only
  // two lines are in translation at a time, so the pixels of two lines must
  // last as long as one walk. A translation that falls behind by a few
  // cycles a line would fill the buffer only after thousands of lines, so
  // besides pix_halt the backlog from each line's last pair to the AW of its
  // last burst must not grow from the start of the frame to its end.
  // +narrow_width sets another width, and below NARROW_WIDTH a failure is a
  // known miss of the requirement.
  localparam int NARROW_WIDTH = 40;
  localparam int NARROW_LINES = 1300;
  localparam int NARROW_WINDOW = 100;

  bit     narrow_watch;
  longint narrow_eol_at [$];

  initial begin
    narrow_watch = 0;
  end

  always @(posedge pclk) begin
    if (narrow_watch && pix_valid && pix_eol) begin
      narrow_eol_at.push_back(u_axi.cycle);
    end
  end

  task automatic narrow_frame();
    frame_t f;
    counters_t prior;
    counters_t latest;
    int width;
    int bursts;
    real early;
    real late;
    real line_cycles;
    string what;
    string known;
    width = NARROW_WIDTH;
    void'($value$plusargs("narrow_width=%d", width));
    what = $sformatf("%0d lines of %0d pixels, one page each", NARROW_LINES, width);
    u_axi.read_latency = 100;
    u_axi.write_latency = 100;
    f = make_frame(new_region(12'h000), 4096, width, NARROW_LINES, new_root());
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.halt_cycles = 0;
    u_pixel.counting = 1;
    narrow_eol_at.delete();
    narrow_watch = 1;
    queue_frame(f);
    finish_frame(300000);
    u_pixel.counting = 0;
    narrow_watch = 0;
    check_frame(prior, -1, 1, what);
    read_counters(latest);
    check_walks(f, difference(latest, prior), what);
    known = width < NARROW_WIDTH ? $sformatf(" (known miss below %0d pixels)", NARROW_WIDTH) : "";
    note($sformatf("%s: pix_halt high for %0d pclk cycles", what, u_pixel.halt_cycles));
    if (u_pixel.halt_cycles != 0) begin
      fail($sformatf("%s: pix_halt high for %0d pclk cycles, expected 0%s", what, u_pixel.halt_cycles, known));
      return;
    end

    // Backlog in wclk cycles, early in the frame and at its end
    bursts = (width + 15) / 16;
    if (narrow_eol_at.size() != NARROW_LINES || u_axi.aw_log.size() != NARROW_LINES * bursts) begin
      fail($sformatf("%s: %0d line ends and %0d bursts seen, expected %0d and %0d", what, narrow_eol_at.size(),
                     u_axi.aw_log.size(), NARROW_LINES, NARROW_LINES * bursts));
    end
    early = 0.0;
    late = 0.0;
    for (int i = 0; i < NARROW_WINDOW; i++) begin
      early += real'(u_axi.aw_log[(NARROW_WINDOW + i + 1) * bursts - 1].at - narrow_eol_at[NARROW_WINDOW + i]);
      late += real'(u_axi.aw_log[(NARROW_LINES - NARROW_WINDOW + i + 1) * bursts - 1].at
                    - narrow_eol_at[NARROW_LINES - NARROW_WINDOW + i]);
    end
    early = early / NARROW_WINDOW;
    late = late / NARROW_WINDOW;
    line_cycles = width / 2 * PCLK_PERIOD / wclk_period;
    note($sformatf("%s: backlog %0.1f cycles over lines %0d to %0d, %0.1f over the last %0d lines", what, early,
                   NARROW_WINDOW, 2 * NARROW_WINDOW - 1, late, NARROW_WINDOW));
    if (late - early > line_cycles) begin
      fail($sformatf("%s: backlog grew from %0.1f to %0.1f cycles, more than one line of %0.1f cycles%s", what,
                     early, late, line_cycles, known));
    end
  endtask

  // TLB replacement: two sets that differ in index bit 5 each take six pages,
  // and later frames must miss exactly where the lowest invalid way and the
  // per-set round-robin pointer say. Lines are spaced so that each walk
  // fills before the next line is looked up. The second round strides over
  // the first set alone, so the two sets' pointers differ from then on.
  bit [35:0] model_way [int][4];
  bit        model_valid [int][4];
  int        model_pointer [int];

  function automatic bit model_lookup(input bit [35:0] vpn);
    int set;
    int way;
    set = int'(vpn[5:0]);
    if (!model_pointer.exists(set)) begin
      model_pointer[set] = 0;
      for (int i = 0; i < 4; i++) begin
        model_valid[set][i] = 0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (model_valid[set][i] && model_way[set][i] == vpn) begin
        return 1;
      end
    end
    way = -1;
    for (int i = 3; i >= 0; i--) begin
      if (!model_valid[set][i]) begin
        way = i;
      end
    end
    if (way < 0) begin
      way = model_pointer[set];
      model_pointer[set] = (model_pointer[set] + 1) % 4;
    end
    model_valid[set][way] = 1;
    model_way[set][way] = vpn;
    return 0;
  endfunction

  task automatic replacement(input bit [47:0] avoid);
    frame_t f;
    counters_t prior;
    bit [35:0] pages [$];
    bit [35:0] first;
    bit [27:0] root;
    int misses [bit [35:0]];
    int count;
    int starts [5];
    int heights [5];
    int strides [5];
    starts = '{0, 0, 2, 2, 0};
    heights = '{12, 3, 8, 8, 6};
    strides = '{32'h2_0000, 32'h4_0000, 32'h2_0000, 32'h2_0000, 32'h2_0000};
    root = new_root();
    first = {new_region(12'h000) >> 12};
    first[5:0] = avoid[17:12] + 6'd16;
    for (int round = 0; round < 5; round++) begin
      f = make_frame({first, 12'd0} + 48'(starts[round] * 32'h4_0000), strides[round], 16, heights[round], root);
      map_frame(f);
      frame_pages(f, 0, f.height, pages);
      misses.delete();
      foreach (pages[i]) begin
        misses[pages[i]] = model_lookup(pages[i]) ? 0 : 1;
      end
      read_counters(prior);
      u_axi.clear_record();
      u_pixel.clear();
      load_translations(f);
      start_frame(f);
      u_pixel.hold_last = HELD_PAIRS;
      for (int line = 0; line < f.height; line++) begin
        u_pixel.add_gap(150);
        u_pixel.add_line(8, line == 0, 1);
      end
      finish_frame(100000);
      check_frame(prior, -1, 1, $sformatf("replacement round %0d", round));
      foreach (pages[i]) begin
        count = u_axi.ar_count_at.exists(leaf_of(f, pages[i])) ? u_axi.ar_count_at[leaf_of(f, pages[i])] : 0;
        if (count != misses[pages[i]]) begin
          fail($sformatf("replacement round %0d: page VA %h in set %0d walked %0d times, expected %0d",
                         round, {pages[i], 12'd0}, pages[i][5:0], count, misses[pages[i]]));
        end
      end
    end
  endtask

  // Drain of a buffer filled while W stalls, with B latency near 120 cycles
  task automatic test_drain_stall();
    frame_t f;
    counters_t zero;
    bit [31:0] beats;
    bit [31:0] cycles;
    power_on();
    u_axi.read_latency = 20;
    u_axi.write_latency = 120;
    f = make_frame(new_region(12'h000), 4096, 1024, 6, new_root());
    map_frame(f);
    zero = '{default: 0};
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    u_axi.w_hold = 1;
    start_frame(f);
    u_pixel.halt_cycles = 0;
    u_pixel.counting = 1;
    queue_frame(f);
    wait_holding(200000);
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);
    repeat (400) @(posedge wclk);
    u_pixel.counting = 0;
    if (u_pixel.halt_cycles != 0) begin
      fail($sformatf("pix_halt was 1 for %0d pclk cycles with 24 KB buffered, below the halt level", u_pixel.halt_cycles));
    end
    note($sformatf("W held with %0d bursts accepted on AW, releasing", u_axi.aw_total));
    clear_counters();
    u_axi.w_hold = 0;
    wait_drained(100000);
    reg_read(REG_WBEATS, beats);
    reg_read(REG_WBEAT_CYCLES, cycles);
    note($sformatf("WBEATS %0d in %0d WBEAT_CYCLES, %0d bursts outstanding at most", beats, cycles, u_axi.outstanding_peak));
    if (beats != 768 || cycles == 0) begin
      fail($sformatf("WBEATS %0d and WBEAT_CYCLES %0d after the release, expected 768 beats", beats, cycles));
    end
    $display("FIGURE wbeat_pct %0d", (100 * longint'(beats)) / longint'(cycles));
    u_ref.clear_results();
    u_ref.predict(u_pixel.sent, -1, 1);
    check_image("drained frame");
    check_transactions("drained frame");
    check_events("drained frame");

    // Past the outstanding limit: B latency above 128 cycles holds AW at 65 bursts
    u_axi.write_latency = 160;
    f = make_frame(new_region(12'h000), 4096, 1024, 6, f.root);
    map_frame(f);
    u_axi.w_hold = 1;
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    queue_frame(f);
    wait_holding(200000);
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);
    repeat (400) @(posedge wclk);
    u_axi.w_hold = 0;
    wait_drained(100000);
    note($sformatf("B latency 160: %0d bursts outstanding at most", u_axi.outstanding_peak));
    u_ref.clear_results();
    u_ref.predict(u_pixel.sent, -1, 1);
    check_image("drain past the outstanding limit");
    check_transactions("drain past the outstanding limit");
  endtask

  // wclk reset alone, with the fabric reset alongside
  task automatic test_reset_wclk();
    frame_t f;
    frame_t second;
    counters_t zero;
    counters_t counters;
    bit [31:0] status;
    power_on();
    u_axi.read_latency = 100;
    u_axi.write_latency = 100;
    u_axi.w_stall_pct = 20;
    f = make_frame(new_region(12'h000), 8192, 1024, 8, new_root());
    map_frame(f);
    u_axi.clear_record();
    u_pixel.clear();
    start_frame(f);
    queue_frame(f);
    u_pixel.hold_last = 0;
    while (u_pixel.sent.size() < 1800) begin
      @(posedge pclk);
    end
    note($sformatf("wclk reset with %0d bursts and %0d reads outstanding", u_axi.outstanding, u_axi.reads.size()));
    if (u_axi.outstanding == 0 && u_axi.reads.size() == 0) begin
      fail("no traffic was outstanding at the wclk reset");
    end

    // The source keeps sending the rest of its frame, which has no pix_sof
    while (u_pixel.queue.size() > 200) begin
      void'(u_pixel.queue.pop_back());
    end
    u_pixel.sent.delete();
    fork
      pulse_resets(1, 0, 0);
      begin
        rclk_cycles(8);
        expect_reg(REG_STATUS, STATUS_SYNCED, 0, "SYNCED during the wclk reset");
      end
    join
    u_axi.clear_record();
    u_ring.write(REG_CTRL, irq_mask | CTRL_ENABLE, 1);
    wait_status(STATUS_SYNCED | STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_SYNCED | STATUS_BUSY, 20000,
                "new frame armed after the wclk reset");
    read_counters(counters);
    if (counters.frames != 0 || counters.bursts != 0 || counters.dropped != 0 || counters.wbeats != 0) begin
      fail($sformatf("counters after the wclk reset: frames %0d bursts %0d dropped %0d wbeats %0d",
                     counters.frames, counters.bursts, counters.dropped, counters.wbeats));
    end
    expect_reg(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS after the abandoned frame");
    u_pixel.wait_empty(100000);
    queue_frame(f);
    load_translations(f);
    finish_frame(200000);
    zero = '{default: 0};
    check_frame(zero, -1, 1, "frame after the wclk reset");

    // A write in the first rclk cycle after the reset reaches wclk
    second = make_frame(new_region(12'h400), 8192, 512, 4, f.root);
    map_frame(second);
    write_frame(second);
    clear_events();
    wait_status(STATUS_IDLE | STATUS_BUSY, STATUS_IDLE, 20000, "idle before the second wclk reset");
    u_pixel.clear();
    pulse_resets(1, 0, 0);
    u_axi.clear_record();
    u_ring.write(REG_CTRL, irq_mask | CTRL_ENABLE, 1);
    wait_status(STATUS_SYNCED | STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_SYNCED | STATUS_BUSY, 20000,
                "ENABLE written in the first cycle after the wclk reset");
    rclk_cycles(2);
    load_translations(second);
    queue_frame(second);
    finish_frame(200000);
    check_frame(zero, -1, 1, "frame enabled in the first cycle after the wclk reset");
  endtask

  // pclk reset alone, idle after a 1366-pixel frame, in mid-line and with a frame armed
  task automatic test_reset_pclk();
    frame_t f;
    counters_t prior;
    bit [27:0] root;
    power_on();
    u_axi.read_latency = 40;
    u_axi.write_latency = 40;
    root = new_root();
    f = make_frame(new_region(12'h000), 8192, 1366, 1, root);
    map_frame(f);
    run_frame(f, 1, "1366-pixel frame");
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "idle before the pixel reset");
    pulse_resets(0, 1, 0);
    repeat (20) @(posedge pclk);
    if (pix_halt) begin
      fail("pix_halt stays 1 after a pixel reset while disabled");
    end
    f = make_frame(new_region(12'h000), 8192, 1366, 2, root);
    map_frame(f);
    run_frame(f, 1, "frame after a pixel reset while idle");

    // Reset in mid-line: the line is padded, the frame ends and the next one is armed
    // The cut line ends at each of the four pair positions of a buffer word,
    // since a reset within a word sends that word before the zero words.
    for (int tail = 0; tail < 4; tail++) begin
      f = make_frame(new_region(12'h400), 4096, 512, 6, root);
      map_frame(f);
      read_counters(prior);
      u_axi.clear_record();
      u_pixel.clear();
      load_translations(f);
      start_frame(f);
      u_pixel.hold_last = 0;
      u_pixel.add_line(256, 1, 1);
      u_pixel.add_line(256, 0, 1);
      u_pixel.add_line(100 + tail, 0, 0);
      u_pixel.wait_empty(100000);
      repeat (30) @(posedge pclk);
      u_pixel.mark_reset();
      pulse_resets(0, 1, 0);
      wait_frames(prior.frames + 1, 100000);
      wait_status(STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_BUSY, 20000,
                  $sformatf("next frame armed after a pixel reset %0d pairs into a line", 100 + tail));
      rclk_cycles(12);
      check_frame(prior, -1, 1, $sformatf("frame cut by a pixel reset %0d pairs into a line", 100 + tail));

      // A frame that has received no pixel stays armed through a pixel reset
      read_counters(prior);
      clear_events();
      u_axi.clear_record();
      u_pixel.clear();
      u_pixel.paused = 1;
      queue_frame(f);
      pulse_resets(0, 1, 0);
      u_pixel.paused = 0;
      finish_frame(200000);
      check_frame(prior, -1, 1, $sformatf("frame armed through a pixel reset, after a cut at %0d pairs", 100 + tail));
    end

    // Reset between lines: no line is padded and the frame ends
    f = make_frame(new_region(12'h000), 4096, 512, 6, root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.add_line(256, 1, 1);
    u_pixel.add_line(256, 0, 1);
    u_pixel.wait_empty(100000);
    repeat (30) @(posedge pclk);
    u_pixel.mark_reset();
    pulse_resets(0, 1, 0);
    wait_frames(prior.frames + 1, 100000);
    wait_status(STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_BUSY, 20000, "next frame armed after the reset between lines");
    rclk_cycles(12);
    check_frame(prior, -1, 1, "frame cut by a pixel reset between lines");
  endtask

  task automatic wait_frames(input bit [31:0] count, input real timeout_ns);
    bit [31:0] frames;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_FRAMES, frames);
      if (frames >= count) begin
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("FRAMES reads %0d after %0.0f ns, waiting for %0d", frames, timeout_ns, count));
      end
    end
  endtask

  // Register-side reset alone in mid-frame
  task automatic test_reset_rclk();
    frame_t f;
    frame_t other;
    frame_t next;
    counters_t prior;
    bit [31:0] base_low;
    bit [27:0] root;
    power_on();
    u_axi.read_latency = 40;
    u_axi.write_latency = 40;
    root = new_root();
    f = make_frame(new_region(12'h200), 8192, 1024, 6, root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.hold_last = 0;
    for (int line = 0; line < 3; line++) begin
      u_pixel.add_line(512, line == 0, 1);
    end
    u_pixel.add_line(200, 0, 0);

    // Writes under a running frame apply from the next frame start
    other = make_frame(new_region(12'h000), 4096, 64, 2, new_root());
    write_frame(other);
    u_pixel.wait_empty(100000);
    repeat (20) @(posedge pclk);
    pulse_resets(0, 0, 1);
    ring_ready_after_reset();
    next = make_frame(new_region(12'h6C0), 4096, 256, 3, root);
    base_low = {next.base[31:6], 6'd0};
    reg_write(REG_BASE_LO, base_low);

    // The frame ends at the end of the line in progress, the later lines are dropped
    u_pixel.add_line(312, 0, 1);
    u_pixel.add_line(512, 0, 1);
    u_pixel.add_line(512, 0, 1);
    u_pixel.wait_empty(100000);
    wait_drained(100000);
    expect_reg(REG_CTRL, 32'hFFFF_FFFF, 0, "CTRL after the register reset");
    expect_reg(REG_BASE_LO, 32'hFFFF_FFFF, base_low, "BASE_LO written in the first cycle after the register reset");
    expect_reg(REG_BASE_HI, 32'hFFFF_FFFF, 0, "BASE_HI after the register reset");
    expect_reg(REG_STRIDE, 32'hFFFF_FFFF, 0, "STRIDE after the register reset");
    expect_reg(REG_SIZE, 32'hFFFF_FFFF, 0, "SIZE after the register reset");
    expect_reg(REG_ROOT, 32'hFFFF_FFFF, 0, "ROOT after the register reset");
    u_ref.set_frame(f.base, f.stride, f.width, f.height);
    check_frame(prior, 4, 1, "frame through a register reset");

    // The next frame takes BASE_LO from the write in the first cycle
    map_frame(next);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(next);
    reg_write(REG_BASE_HI, {16'd0, next.base[47:32]});
    reg_write(REG_STRIDE, next.stride);
    reg_write(REG_SIZE, {3'd0, 13'(next.height), 3'd0, 13'(next.width)});
    reg_write(REG_ROOT, {4'd0, next.root});
    clear_events();
    enable();
    queue_frame(next);
    finish_frame(200000);
    check_frame(prior, -1, 1, "frame after the register reset");

    stop_within_line(1, root, "register reset and enable within line 2");
  endtask

  // What all three resets together must leave: a disabled, idle unit with reset registers
  task automatic do_check_clean_state(input string what);
    counters_t counters;
    do_bring_up();
    do_expect_reg(REG_BASE_LO, 32'hFFFF_FFFF, 0, {what, ": BASE_LO"});
    do_expect_reg(REG_BASE_HI, 32'hFFFF_FFFF, 0, {what, ": BASE_HI"});
    do_expect_reg(REG_STRIDE, 32'hFFFF_FFFF, 0, {what, ": STRIDE"});
    do_expect_reg(REG_SIZE, 32'hFFFF_FFFF, 0, {what, ": SIZE"});
    do_expect_reg(REG_ROOT, 32'hFFFF_FFFF, 0, {what, ": ROOT"});
    do_expect_reg(REG_FLUSH, 32'hFFFF_FFFF, 0, {what, ": FLUSH"});
    do_expect_reg(REG_FAULT_VA_LO, 32'hFFFF_FFFF, 0, {what, ": FAULT_VA_LO"});
    do_expect_reg(REG_FAULT_VA_HI, 32'hFFFF_FFFF, 0, {what, ": FAULT_VA_HI"});
    do_read_counters(counters);
    if (counters.frames != 0 || counters.bursts != 0 || counters.lookups != 0 || counters.lookup_cycles != 0
        || counters.misses != 0 || counters.walks != 0 || counters.wbeats != 0 || counters.wbeat_cycles != 0
        || counters.dropped != 0) begin
      fail($sformatf("%s: counters not 0 (frames %0d bursts %0d lookups %0d walks %0d wbeats %0d)", what,
                     counters.frames, counters.bursts, counters.lookups, counters.walks, counters.wbeats));
    end
    if (u_axi.aw_total != 0 || u_axi.ar_total != 0 || u_axi.w_total != 0) begin
      fail($sformatf("%s: AXI traffic while disabled (%0d AW, %0d W, %0d AR)", what,
                     u_axi.aw_total, u_axi.w_total, u_axi.ar_total));
    end
  endtask

  // Random traffic from the pixel port, the fabric and the ring, ended by all resets at once
  task automatic reset_from_chaos(input real chaos_ns, input bit ring_noise, input string what);
    u_axi.chaos = 1;
    u_pixel.chaos = 1;
    u_ring.chaos = ring_noise;
    u_ring.listening = 0;
    #(chaos_ns);
    @(posedge rclk);
    #(real'($urandom_range(500, 19500)) / 1000.0);
    u_ring.chaos = 0;
    u_ring.valid_q = 0;
    u_pixel.chaos = 0;
    u_pixel.clear();
    u_axi.chaos = 0;
    judge_resets = 1;
    assert_resets(1, 1, 1);
    #(RESET_CYCLES * RCLK_PERIOD);
    release_resets(1, 1, 1);
    u_axi.clear_record();
    u_ring.flush();
    ring_ready_after_reset();
    check_clean_state(what);
  endtask

  // A tiny frame at VA 0 under the root, set up from reset values
  task automatic tiny_frame(input bit [27:0] root, input bit size_first, input string what);
    frame_t f;
    counters_t prior;
    f = make_frame(48'd0, 0, 16, 1, root);
    if (size_first) begin
      reg_write(REG_SIZE, {3'd0, 13'(f.height), 3'd0, 13'(f.width)});
    end
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    queue_frame(f);
    finish_frame(100000);
    check_frame(prior, -1, 1, what);
  endtask

  task automatic test_reset_all();
    frame_t f;
    bit [27:0] root;

    // Random start: inputs and state are random until the first reset
    reset_from_chaos(200.0 + real'($urandom_range(200)), 1, "random start");

    // Random register contents and traffic under a random frame
    u_axi.chaos = 1;
    u_pixel.chaos = 1;
    reg_write(REG_BASE_LO, $urandom);
    reg_write(REG_BASE_HI, $urandom);
    reg_write(REG_STRIDE, $urandom);
    reg_write(REG_SIZE, {3'd0, 13'($urandom_range(4, 8)), 3'd0, 13'($urandom_range(16, 3000))});
    reg_write(REG_ROOT, $urandom);
    reg_write(REG_CTRL, $urandom | CTRL_ENABLE);
    reset_from_chaos(1500.0, 0, "reset under random traffic");

    // All resets asserted in each cycle of a configuration transfer, and the
    // pixel reset released in each cycle of the transfer that follows
    root = new_root();
    u_axi.map_page(root, 36'd0, u_axi.new_page());
    u_axi.read_latency = 10;
    u_axi.write_latency = 10;
    for (int step = 0; step < 10; step++) begin
      reg_write(REG_STRIDE, {8'd0, 18'($urandom), 6'd0});
      #(step * RCLK_PERIOD + step * 1.37);
      assert_resets(1, 1, 1);
      u_ring.listening = 0;
      #(RESET_CYCLES * RCLK_PERIOD);
      release_resets(1, 0, 1);
      u_ring.flush();
      fork
        begin
          #(step * RCLK_PERIOD + 2.9);
          release_resets(0, 1, 0);
        end
        begin
          ring_ready_after_reset();
          tiny_frame(root, 1, $sformatf("frame after reset step %0d", step));
        end
      join
    end

    // Then a frame of ordinary size
    f = make_frame(new_region(12'h100), 4096, 512, 4, root);
    map_frame(f);
    run_frame(f, 0, "frame after the reset steps");
  endtask

  // Faults at every level, read and write errors, and stray read responses
  task automatic test_fault();
    frame_t f;
    frame_t g;
    counters_t prior;
    string kind_name;
    bit [35:0] pages [$];
    bit [1:0] state;
    bit [27:0] ppn;
    bit [39:0] leaf;
    bit [27:0] root;
    bit [47:0] boundary;
    power_on();
    u_axi.read_latency = 40;
    u_axi.write_latency = 40;
    u_axi.ar_stall_pct = 30;
    u_axi.aw_stall_pct = 20;
    u_ring.word_gap = 1;
    irq_mask = CTRL_IRQ_ERROR | CTRL_IRQ_FRAME;
    root = new_root();

    // Lines in separate 2 MB regions, two pages each
    f = make_frame(new_region(12'h800), 32'h0020_0000, 1024, 6, root);
    map_frame(f);
    frame_pages(f, 1, 1, pages);
    u_axi.invalidate(root, pages[0], 3);
    frame_pages(f, 2, 1, pages);
    u_axi.invalidate(root, pages[0], 2);
    frame_pages(f, 3, 1, pages);
    u_axi.set_read_error(root, pages[1], 3);
    frame_pages(f, 4, 1, pages);
    u_axi.walk(root, pages[0], state, ppn, leaf);
    u_axi.write_error_page[ppn] = 1;
    run_frame(f, 0, "leaf fault, level-2 fault, leaf read error and write error");

    // FAULT_VA keeps the first fault while PAGE_FAULT or WALK_ERROR stays set
    carried_events = u_ref.events;
    carried_fault = 1;
    carried_fault_vpn = u_ref.fault_vpn;
    keep_events = 1;
    g = make_frame(new_region(12'h000), 4096, 64, 2, root);
    map_frame(g);
    frame_pages(g, 1, 1, pages);
    u_axi.invalidate(root, pages[0], 3);
    run_frame(g, 0, "fault while the fault bits are set");
    keep_events = 0;
    carried_events = 0;
    carried_fault = 0;

    // EVENTS bits clear one by one, and ring_irq follows them
    reg_write(REG_EVENTS, 32'h2);
    expect_reg(REG_EVENTS, 32'hFFFF_FFFF, 32'h0D, "EVENTS after clearing PAGE_FAULT");
    rclk_cycles(2);
    if (!ring_irq) begin
      fail("ring_irq fell while WALK_ERROR and WRITE_ERROR are set");
    end
    reg_write(REG_EVENTS, 32'h7D);
    expect_reg(REG_EVENTS, 32'hFFFF_FFFF, 0, "EVENTS after clearing all");
    rclk_cycles(2);
    if (ring_irq) begin
      fail("ring_irq stays 1 after EVENTS are clear");
    end

    // Two faulting pages one burst apart, both found in one cycle's reach:
    // FAULT_VA keeps the first
    g = make_frame(new_region(12'hFC0), 32'h0020_0000, 32, 2, root);
    map_frame(g);
    frame_pages(g, 0, 1, pages);
    u_axi.invalidate(root, pages[0], 3);
    u_axi.invalidate(root, pages[1], 3);
    u_axi.read_hold_at[leaf_of(g, pages[0])] = 1;
    u_axi.read_hold_at[leaf_of(g, pages[1])] = 1;
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(g);
    start_frame(g);
    queue_frame(g);
    while (u_pixel.sent.size() < 16 || u_axi.held_reads() < 2) begin
      @(posedge pclk);
    end
    repeat (100) @(posedge wclk);
    u_axi.release_held();
    finish_frame(100000);
    check_frame(prior, -1, 1, "two faulting pages in quick succession");

    // A faulted translation is not kept, so repaired tables are walked again
    frame_pages(f, 1, 1, pages);
    u_axi.map_page(root, pages[0], u_axi.new_page());
    frame_pages(f, 2, 1, pages);
    foreach (pages[i]) begin
      u_axi.map_page(root, pages[i], u_axi.new_page());
    end
    u_axi.read_error_at.delete();
    run_frame(f, 0, "repaired tables under the same root");
    u_axi.write_error_page.delete();

    // One faulting line behind a boundary of each level, invalid or a read error
    for (int level = 0; level < 3; level++) begin
      for (int kind = 0; kind < 2; kind++) begin
        root = new_root();
        boundary = 48'(1) << (39 - 9 * level);
        boundary = boundary * 48'($urandom_range(1, 200));
        if (level == 0) begin
          boundary = 48'($urandom_range(1, 255)) << 39;
        end
        f = make_frame(boundary - 48'h80_0000, 32'h0080_0000, 256, 2, root);
        map_frame(f);
        frame_pages(f, 1, 1, pages);
        if (kind == 0) begin
          u_axi.invalidate(root, pages[0], level);
        end else begin
          u_axi.set_read_error(root, pages[0], level);
        end
        kind_name = "invalid descriptor";
        if (kind == 1) begin
          kind_name = "read error";
        end
        run_frame(f, 0, $sformatf("%s at level %0d", kind_name, level));
        u_axi.read_error_at.delete();
      end
    end

    // TLB hits in every slot after a faulted walk are resolved, whatever the
    // last descriptor said. The first frame covers every page of the second
    // but its first, which alone is walked and faults.
    root = new_root();
    g = make_frame(new_region(12'h800), 32'h8000, 7168, 4, root);
    f = make_frame(g.base + 48'h1000, g.stride, g.width, g.height, root);
    map_frame(f);
    map_frame(g);
    run_frame(f, 1, "pages that the next frame hits");
    frame_pages(g, 0, 1, pages);
    u_axi.invalidate(root, pages[0], 3);
    run_frame(g, 0, "hits after a leaf fault");

    // R beats whose ID has no read outstanding are ignored
    root = new_root();
    f = make_frame(new_region(12'h800), 32'h0020_0000, 512, 4, root);
    map_frame(f);
    u_axi.stray_reads = 1;
    run_frame(f, 1, "stray read responses");
    u_axi.stray_reads = 0;
    note($sformatf("%0d stray read responses offered", u_axi.stray_total));
    if (u_axi.stray_total == 0) begin
      fail("no stray read response was offered");
    end
  endtask

  // Flushes while gated, with walks in flight and in mid-frame
  task automatic test_flush_remap();
    frame_t f;
    frame_t g;
    bit [35:0] pages [$];
    bit leaves [bit [39:0]];
    counters_t prior;
    bit [27:0] first_root;
    bit [31:0] data;
    int aw_before;
    bit found;
    bit late;
    int rewalked;
    int released;
    power_on();
    u_axi.read_latency = 40;
    u_axi.write_latency = 40;
    first_root = new_root();
    f = make_frame(new_region(12'h000), 8192, 1024, 4, first_root);
    map_frame(f);
    run_frame(f, 1, "frame that fills the TLB");
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "idle before the gated flush");

    // Flush with every gate closed, then the same VA must see the new pages
    remap_lines(f, 0, f.height);
    reg_write(REG_FLUSH, 32'h1);
    expect_reg(REG_FLUSH, 32'h1, 32'h1, "FLUSH_BUSY right after the flush request");
    wait_flush(20000);
    wait_status(STATUS_IDLE | STATUS_FLUSH_BUSY, STATUS_IDLE, 20000, "idle after the gated flush");
    run_frame(f, 1, "frame after a flush while gated");

    // ROOT written while gated takes effect at the next frame, which flushes first
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "idle before the ROOT write");
    g = f;
    g.root = new_root();
    map_frame(g);
    reg_write(REG_ROOT, {4'd0, g.root});
    rclk_cycles(20);
    run_frame(g, 1, "frame under a root written while gated");

    // Flush with walks in flight: the leaf reads return old descriptors after the flush
    f.root = first_root;
    remap_lines(f, 0, f.height);
    frame_pages(f, 0, f.height, pages);
    foreach (pages[i]) begin
      leaves[leaf_of(f, pages[i])] = 1;
      u_axi.read_latency_at[leaf_of(f, pages[i])] = 600;
    end
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    start_frame(f);
    queue_frame(f);
    found = 0;
    while (!found) begin
      @(posedge wclk);
      foreach (u_axi.ar_log[i]) begin
        if (leaves.exists(u_axi.ar_log[i].addr)) begin
          found = 1;
        end
      end
    end
    remap_lines(f, 0, f.height);
    load_translations(f);
    reg_write(REG_FLUSH, 32'h1);
    found = 0;
    foreach (u_axi.reads[i]) begin
      if (leaves.exists(u_axi.reads[i].addr)) begin
        found = 1;
      end
    end
    if (!found) begin
      fail("no leaf read was outstanding when the flush request was written");
    end
    wait_flush(40000);
    finish_frame(200000);
    u_axi.read_latency_at.delete();
    check_frame(prior, -1, 1, "flush with walks in flight");

    // Flush in mid-frame: lines sent later use the new tables, and the flush
    // waits for the B of every burst issued before it. B takes far longer
    // than the ring write of the flush, so bursts are still open when it acts.
    u_axi.write_latency = 1000;
    f = make_frame(new_region(12'h000), 8192, 1024, 6, first_root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    start_frame(f);
    u_pixel.hold_last = 0;
    for (int line = 0; line < 3; line++) begin
      u_pixel.add_line(512, line == 0, 1);
    end
    u_pixel.wait_empty(100000);
    remap_lines(f, 3, 3);
    load_translations(f);
    reg_write(REG_FLUSH, 32'h1);
    aw_before = u_axi.aw_total;
    wait_flush(40000);
    if (u_axi.b_total < aw_before) begin
      fail($sformatf("FLUSH_BUSY fell with %0d of %0d earlier bursts still without B", aw_before - u_axi.b_total, aw_before));
    end
    u_pixel.hold_last = HELD_PAIRS;
    for (int line = 3; line < 6; line++) begin
      u_pixel.add_line(512, 0, 1);
    end
    finish_frame(200000);
    check_frame(prior, -1, 1, "flush in mid-frame");

    u_axi.write_latency = 40;
    u_axi.read_latency = 16;
    for (int delay = 0; delay < 8; delay++) begin
      flush_storm(delay);
    end

    // The sweep must reach both sides of the release, or it missed the cycle between them
    rewalked = 0;
    released = 0;
    for (int delay = RELEASE_SWEEP_FIRST; delay <= RELEASE_SWEEP_LAST; delay++) begin
      flush_at_release(delay, late);
      if (late) begin
        rewalked++;
      end else begin
        released++;
      end
    end
    if (rewalked == 0 || released == 0) begin
      fail($sformatf("flush at a line release: %0d sweep steps flushed before the release and %0d in or after it, need both",
                     rewalked, released));
    end
  endtask

  // Every walker stale and misses queued: a flush meets four walks that wait
  // on their leaf reads and four misses in the miss table. The first stale
  // read returns at once, and the others return a swept delay after the R
  // that completes the first new walk, so that a stale walker and the new
  // walker can free in one cycle.
  function automatic int reads_since(input bit [39:0] addr, input longint since);
    int count;
    count = 0;
    foreach (u_axi.ar_log[i]) begin
      if (u_axi.ar_log[i].addr == addr && u_axi.ar_log[i].at > since) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic flush_storm(input int delay);
    frame_t wide;
    frame_t narrow;
    counters_t prior;
    counters_t latest;
    bit [35:0] pages [$];
    bit [39:0] leaves [$];
    bit [39:0] stale [$];
    realtime deadline;
    longint flushed_at;
    int count;
    bit done;
    wide = make_frame(new_region(12'h040), 4096, 7168, 1, new_root());
    map_frame(wide);
    frame_pages(wide, 0, 1, pages);
    if (pages.size() != 8) begin
      fail($sformatf("the wide line touches %0d pages, not 8", pages.size()));
    end
    foreach (pages[i]) begin
      leaves.push_back(leaf_of(wide, pages[i]));
      u_axi.read_hold_at[leaves[i]] = 1;
    end
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    start_frame(wide);
    deadline = $realtime + 20000.0;
    while (u_axi.held_reads() < 4) begin
      @(posedge wclk);
      if ($realtime > deadline) begin
        fail($sformatf("flush storm: only %0d walks reached their leaf read", u_axi.held_reads()));
      end
    end

    // The held reads return the old descriptors after the flush
    remap_lines(wide, 0, 1);
    foreach (leaves[i]) begin
      if (u_axi.holds_read(leaves[i])) begin
        stale.push_back(leaves[i]);
      end else begin
        u_axi.read_hold_at.delete(leaves[i]);
      end
    end
    reg_write(REG_FLUSH, 32'h1);
    wait_flush(20000);
    flushed_at = u_axi.cycle;
    u_axi.leaf_trigger_reads = stale[1:$];
    u_axi.leaf_trigger_delay = delay;
    u_axi.leaf_trigger_armed = 1;
    u_axi.release_read(stale[0], 0);

    // Every page is walked once more, from the new tables
    deadline = $realtime + 40000.0;
    do begin
      @(posedge wclk);
      done = u_axi.reads.size() == 0;
      foreach (leaves[i]) begin
        if (reads_since(leaves[i], flushed_at) == 0) begin
          done = 0;
        end
      end
      if ($realtime > deadline) begin
        fail($sformatf("flush storm with delay %0d: queued pages were never walked after the flush", delay));
      end
    end while (!done);
    repeat (100) @(posedge wclk);
    foreach (leaves[i]) begin
      count = reads_since(leaves[i], flushed_at);
      if (count != 1) begin
        fail($sformatf("flush storm with delay %0d: page VA %h walked %0d times after the flush",
                       delay, {pages[i], 12'd0}, count));
      end
    end

    // The frame got no pixel, so a disable ends it at once
    reg_write(REG_CTRL, irq_mask);
    wait_drained(20000);
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "idle after the flush storm");
    read_counters(latest);
    if (latest.frames - prior.frames != 1 || u_axi.aw_total != 0) begin
      fail($sformatf("flush storm: %0d frames and %0d bursts for a frame without pixels",
                     latest.frames - prior.frames, u_axi.aw_total));
    end

    // No stale descriptor reached the TLB: the same pages under the same root
    narrow = make_frame({pages[0], 12'd0}, 4096, 16, 8, wide.root);
    run_frame(narrow, 0, $sformatf("pages after the flush storm with delay %0d", delay));
    if (u_axi.ar_total != 0) begin
      fail($sformatf("flush storm with delay %0d: %0d reads for pages that the TLB holds", delay, u_axi.ar_total));
    end
  endtask

  // A flush in the cycle that issues a line's last burst. A flush written
  // while another waits for its B responses starts a fixed number of cycles
  // after the B that completes the first, and the last burst of line 1 waits
  // under the outstanding limit for a later B. Sweeping the gap between the
  // two B responses moves the second flush from before to after that burst.
  // A flush returns every live slot to wait for a lookup, and a released slot
  // is emptied unless a lookup, a queued miss or a walk is attached. With one
  // lookup per cycle, at most one of line 1's pages can be walked after its
  // last burst. Walks that started before it read their leaf before it, since
  // they start in page order and every read has the same latency.
  localparam int RELEASE_SWEEP_FIRST = 2;
  localparam int RELEASE_SWEEP_LAST = 8;

  task automatic flush_at_release(input int delay, output bit late);
    frame_t f;
    counters_t prior;
    bit [35:0] pages [$];
    bit [39:0] leaves [$];
    bit [35:0] last_page;
    bit [39:0] last_leaf;
    bit [39:0] last_burst;
    bit [1:0] state;
    bit [27:0] ppn;
    longint flushed_at;
    longint completed_at;
    longint issued_at;
    realtime deadline;
    bit found;
    int walked;
    string outcome;
    string what;
    what = $sformatf("flush at a line release, delay %0d", delay);

    // Lines of 1056 pixels from page offset FC0 touch three pages each
    f = make_frame(new_region(12'hFC0), 16384, 1056, 2, new_root());
    map_frame(f);
    frame_pages(f, 0, 2, pages);
    if (pages.size() != 6) begin
      fail($sformatf("%s: the two lines touch %0d pages, not 6", what, pages.size()));
    end
    foreach (pages[i]) begin
      leaves.push_back(leaf_of(f, pages[i]));
    end
    last_page = pages[5];
    u_axi.walk(f.root, last_page, state, ppn, last_leaf);
    last_burst = {ppn, 12'd0};

    // Every B held: line 0 fills the outstanding limit
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    u_axi.b_hold = 1;
    start_frame(f);
    queue_frame(f);
    wait_holding(100000);
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);
    deadline = $realtime + 20000.0;
    while (u_axi.aw_total < 65 || u_axi.reads.size() != 0) begin
      @(posedge wclk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d bursts and %0d reads open, expected 65 bursts and no read",
                       what, u_axi.aw_total, u_axi.reads.size()));
      end
    end
    repeat (200) @(posedge wclk);

    // The first flush waits for the 65 B responses, and walks the six pages again
    flushed_at = u_axi.cycle;
    reg_write(REG_FLUSH, 32'h1);
    rclk_cycles(12);
    expect_reg(REG_FLUSH, 32'h1, 32'h1, $sformatf("%s: FLUSH_BUSY with the first flush's bursts open", what));
    deadline = $realtime + 20000.0;
    do begin
      @(posedge wclk);
      found = u_axi.reads.size() == 0;
      foreach (leaves[i]) begin
        if (reads_since(leaves[i], flushed_at) == 0) begin
          found = 0;
        end
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: the first flush did not walk the six pages again", what));
      end
    end while (!found);

    // The second flush waits behind the first
    reg_write(REG_FLUSH, 32'h1);
    rclk_cycles(12);
    if (u_axi.aw_total != 65 || u_axi.b_total != 0) begin
      fail($sformatf("%s: %0d bursts and %0d B responses before the release, expected 65 and none",
                     what, u_axi.aw_total, u_axi.b_total));
    end

    // 64 B responses let all but line 1's last three bursts issue. The 65th
    // completes the first flush and lets the third to last go, the 66th the
    // next to last, and the 67th, delay cycles later, the last.
    completed_at = u_axi.cycle + 20 + 4 * 64 + 60;
    for (int k = 0; k < 64; k++) begin
      u_axi.b_release.push_back(u_axi.cycle + 20 + 4 * k);
    end
    u_axi.b_release.push_back(completed_at);
    u_axi.b_release.push_back(completed_at + 1);
    u_axi.b_release.push_back(completed_at + delay);
    deadline = $realtime + 20000.0;
    while (u_axi.b_total < 67) begin
      @(posedge wclk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: only %0d of 67 released B responses taken", what, u_axi.b_total));
      end
    end
    u_axi.b_hold = 0;
    wait_drained(100000);

    issued_at = u_axi.last_at(u_axi.aw_log, last_burst);
    if (issued_at < 0) begin
      fail($sformatf("%s: line 1's last burst at PA %h was never issued", what, last_burst));
    end
    walked = 0;
    for (int i = 3; i < 6; i++) begin
      if (reads_since(leaves[i], issued_at) != 0) begin
        walked++;
      end
    end
    if (walked > 1) begin
      fail($sformatf("%s: %0d pages of line 1 walked after its last burst was issued in cycle %0d, at most 1 allowed",
                     what, walked, issued_at));
    end
    late = reads_since(last_leaf, completed_at) > reads_since(last_leaf, issued_at);
    outcome = late ? "its page walked again before it" : "its page not walked again";
    note($sformatf("%s: last burst %0d cycles after the first flush completed, %s, %0d of its pages walked after it",
                   what, issued_at - completed_at, outcome, walked));
    check_frame(prior, -1, 1, what);
  endtask

  task automatic wait_flush(input real timeout_ns);
    bit [31:0] data;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      reg_read(REG_FLUSH, data);
      if (data == 0) begin
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("FLUSH reads %08h after %0.0f ns", data, timeout_ns));
      end
    end
  endtask

  // Disable with bursts, B responses and a walk outstanding
  task automatic test_disable();
    frame_t f;
    frame_t g;
    counters_t prior;
    power_on();
    u_axi.read_latency = 500;
    u_axi.write_latency = 120;
    u_axi.w_stall_pct = 30;
    f = make_frame(new_region(12'h800), 32'h0020_0000, 2048, 8, new_root());
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    for (int line = 0; line < 4; line++) begin
      u_pixel.add_line(1024, line == 0, 1);
    end
    u_pixel.hold_last = 700;
    wait_holding(200000);
    note($sformatf("disable with %0d bursts without B, %0d reads outstanding", u_axi.outstanding, u_axi.reads.size()));
    if (u_axi.outstanding == 0 || u_axi.reads.size() == 0) begin
      fail("the disable found no burst or no walk outstanding");
    end
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);

    // Pairs after the frame's end are dropped, with pix_halt low
    u_pixel.halt_cycles = 0;
    u_pixel.counting = 1;
    u_pixel.add_line(200, 1, 1);
    u_pixel.add_line(200, 0, 1);
    u_pixel.wait_empty(100000);
    u_pixel.counting = 0;
    if (u_pixel.halt_cycles != 0) begin
      fail($sformatf("pix_halt was 1 for %0d pclk cycles while disabled", u_pixel.halt_cycles));
    end
    wait_drained(100000);
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "gates closed after the disabled frame drained");
    check_frame(prior, 4, 1, "frame stopped by a disable");

    // Line 4 was translated ahead of the frame's end. A flush while disabled
    // must not look its pages up again.
    u_axi.clear_record();
    reg_write(REG_FLUSH, 32'h1);
    check_quiet_flush("flush while disabled after the stopped frame");

    u_axi.read_latency = 40;
    u_axi.w_stall_pct = 0;
    g = make_frame(new_region(12'h000), 4096, 512, 4, f.root);
    map_frame(g);
    run_frame(g, 1, "frame after the disable");

    // Disable in line 0 while line 1's eight misses wait in walks and in the
    // miss table: line 0 completes and the walks of line 1 finish unused
    u_axi.read_latency = 600;
    f = make_frame(new_region(12'h040), 32'h0002_0000, 7168, 4, new_root());
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.add_line(3584, 1, 1);
    u_pixel.hold_last = 3540;
    wait_holding(200000);
    note($sformatf("disable with %0d reads outstanding", u_axi.reads.size()));
    if (u_axi.reads.size() < 4) begin
      fail("the disable found fewer than four walks in flight");
    end
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);
    wait_drained(100000);
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "gates closed after the frame with queued misses");
    check_frame(prior, 1, 1, "frame stopped with misses queued for the next line");
    u_axi.read_latency = 40;
    g = make_frame(f.base, f.stride, 16, 2, f.root);
    run_frame(g, 0, "frame on the pages of the stopped frame");

    // Disable between lines: the line that has ended is the frame's last
    f = make_frame(new_region(12'h000), 4096, 512, 6, f.root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.add_line(256, 1, 1);
    u_pixel.add_line(256, 0, 1);
    u_pixel.wait_empty(100000);
    repeat (30) @(posedge pclk);
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    wait_drained(100000);
    check_frame(prior, 2, 1, "frame disabled between lines");

    stop_within_line(0, f.root, "disable and enable within line 2");

    flush_drain_sweep(f.root);

    long_line_stopped(0, f.root, "disable in a long line");
    long_line_stopped(1, f.root, "register reset in a long line");
    long_line_rearmed(f.root);
  endtask

  // A long line that a disable or rrst_n ends: the frame ends at the line's
  // pix_eol, not where it reaches WIDTH, so its extra pairs set LINE_LONG.
  // The source pauses 50 pairs into line 1 while ENABLE is cleared or the
  // register side is reset, and then sends the rest at one pair per pclk.
  task automatic long_line_stopped(input bit by_reset, input bit [27:0] root, input string what);
    frame_t f;
    counters_t prior;
    f = make_frame(new_region(12'h000), 4096, 400, 3, root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.add_line(200, 1, 1);
    u_pixel.add_line(210, 0, 1);
    u_pixel.add_line(200, 0, 1);
    u_pixel.hold_last = 610 - 250;
    wait_holding(100000);
    if (by_reset) begin
      pulse_resets(0, 0, 1);
      ring_ready_after_reset();
      wait_status(STATUS_SYNCED, STATUS_SYNCED, 20000, {what, ": configuration sent again after the register reset"});
    end else begin
      reg_write(REG_CTRL, irq_mask);
      rclk_cycles(12);
    end
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);
    wait_drained(100000);
    check_frame(prior, 2, 1, what);
  endtask

  // A long line whose extra pairs come slowly and carry a pix_sof, ended by
  // a disable with ENABLE set again at once. The pairs up to line 1's
  // pix_eol belong to the stopped frame, and the next frame, armed once it
  // has drained, starts at the next pix_sof at its own BASE and is written
  // whole.
  task automatic long_line_rearmed(input bit [27:0] root);
    frame_t f;
    frame_t g;
    counters_t prior;
    realtime deadline;
    string what;
    what = "long line with a pix_sof past WIDTH, disabled and enabled";
    u_axi.write_latency = 4;
    u_axi.read_latency = 20;
    f = make_frame(new_region(12'h000), 8192, 64, 3, root);
    g = make_frame(new_region(12'h000), 8192, 64, 3, root);
    map_frame(f);
    map_frame(g);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.add_line(32, 1, 1);
    for (int i = 0; i < 72; i++) begin
      if (i >= 32) begin
        u_pixel.add_gap(8);
      end
      u_pixel.queue.push_back({1'b0, i == 62, i == 71, 32'($urandom), 32'($urandom)});
    end
    u_pixel.hold_last = u_pixel.queue.size() - 40;
    wait_holding(100000);
    write_frame(g);
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    reg_write(REG_CTRL, irq_mask | CTRL_ENABLE);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);
    wait_frames(prior.frames + 1, 100000);
    wait_status(STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_BUSY, 20000, {what, ": next frame armed"});
    deadline = $realtime + 20000.0;
    while (u_axi.reads.size() != 0) begin
      @(posedge wclk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: reads still open with the next frame armed", what));
      end
    end
    repeat (20) @(posedge wclk);
    u_ref.set_frame(f.base, f.stride, f.width, f.height);
    check_frame(prior, 2, 1, what);

    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(g);
    clear_events();
    queue_frame(g);
    finish_frame(100000);
    check_frame(prior, -1, 1, {what, ": next frame"});
    u_axi.write_latency = 20;
  endtask

  // Polls STATUS from a FLUSH write until the flush has completed and the
  // gates have closed. BUSY must read 0 and no read may issue meanwhile.
  task automatic check_quiet_flush(input string what);
    bit [31:0] status;
    realtime deadline;
    int busy_reads;
    busy_reads = 0;
    deadline = $realtime + 20000.0;
    do begin
      reg_read(REG_STATUS, status);
      if (status & STATUS_BUSY) begin
        busy_reads++;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS reads %08h after 20000 ns, waiting for the flush to complete and IDLE", what, status));
      end
    end while ((status & (STATUS_FLUSH_BUSY | STATUS_IDLE)) != STATUS_IDLE);
    if (u_axi.ar_total != 0 || busy_reads != 0) begin
      fail($sformatf("%s: %0d reads issued and BUSY read 1 in %0d STATUS reads, expected no read and BUSY 0",
                     what, u_axi.ar_total, busy_reads));
    end
    note($sformatf("%s: no read, BUSY 0 until IDLE", what));
  endtask

  // ENABLE cleared and set again while line 2 waits for its second half, or
  // rrst_n pulsed and ENABLE set again there. Each write is given 12 rclk
  // cycles, the bound for reaching wclk, so that wclk surely holds ENABLE 0
  // before ENABLE returns. The frame ends with line 2, and since ENABLE is 1
  // again the next frame is armed once it has drained and starts at the next
  // pix_sof with the configuration written meanwhile.
  task automatic stop_within_line(input bit by_reset, input bit [27:0] root, input string what);
    frame_t f;
    frame_t g;
    counters_t prior;
    bit [47:0] va;
    bit [1:0] state;
    bit [27:0] ppn;
    bit [39:0] leaf;
    realtime deadline;
    int late;
    f = make_frame(new_region(12'h000), 8192, 1024, 6, root);
    g = make_frame(new_region(12'h000), 4096, 512, 3, root);
    map_frame(f);
    map_frame(g);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    for (int line = 0; line < f.height; line++) begin
      u_pixel.add_line(f.width / 2, line == 0, 1);
    end
    u_pixel.hold_last = (f.height - 3) * f.width / 2 + f.width / 4;
    wait_holding(100000);
    if (by_reset) begin
      pulse_resets(0, 0, 1);
      ring_ready_after_reset();
      wait_status(STATUS_SYNCED, STATUS_SYNCED, 20000, {what, ": configuration sent again after the register reset"});
      write_frame(g);
    end else begin
      write_frame(g);
      reg_write(REG_CTRL, irq_mask);
      rclk_cycles(12);
    end
    reg_write(REG_CTRL, irq_mask | CTRL_ENABLE);
    rclk_cycles(12);
    u_pixel.hold_last = 0;
    u_pixel.wait_empty(100000);
    wait_frames(prior.frames + 1, 100000);

    late = 0;
    for (int line = 3; line < f.height; line++) begin
      for (int burst = 0; burst < f.width / 16; burst++) begin
        va = f.base + 48'(line * f.stride + 64 * burst);
        u_axi.walk(f.root, va[47:12], state, ppn, leaf);
        if (u_axi.aw_count_at.exists({ppn, va[11:0]})) begin
          late++;
        end
      end
    end
    if (late != 0) begin
      fail($sformatf("%s: %0d bursts of lines 3 to %0d written, expected the frame to end with line 2",
                     what, late, f.height - 1));
    end

    // The next frame is armed at once and translates its line 0
    wait_status(STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_BUSY, 20000, {what, ": next frame armed"});
    deadline = $realtime + 20000.0;
    while (u_axi.reads.size() != 0) begin
      @(posedge wclk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: reads still open with the next frame armed", what));
      end
    end
    repeat (20) @(posedge wclk);
    u_ref.set_frame(f.base, f.stride, f.width, f.height);
    check_frame(prior, 3, 1, {what, ": frame that ends with line 2"});

    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(g);
    clear_events();
    queue_frame(g);
    finish_frame(100000);
    check_frame(prior, -1, 1, {what, ": next frame"});
  endtask

  // A flush that meets a draining frame. A three-line frame is stopped
  // between lines 1 and 2 with every B held and the leaf read of line 2's
  // page held, so it drains only when both have returned. A FLUSH written
  // while another flush waits for its B responses starts a fixed number of
  // cycles after the B that completes the first, so the second flush is
  // placed by that B, and the held read is let go at a swept delay from it.
  // Whether the second flush reaches the unit before the frame has drained
  // or after, the frame ends with FRAME_DONE, both flushes complete and no
  // page of the finished frame is read again.
  localparam int DRAIN_SWEEP_FIRST = -3;
  localparam int DRAIN_SWEEP_LAST = 8;
  localparam int DRAIN_BURSTS = 8;

  task automatic flush_at_drain(input bit [27:0] root, input int delay, output int offset);
    frame_t f;
    counters_t prior;
    bit [35:0] pages [$];
    bit [39:0] leaf;
    longint released_at;
    realtime deadline;
    int reads_before;
    string what;
    what = $sformatf("flush at a frame's drain, delay %0d", delay);
    f = make_frame(new_region(12'h000), 32'h0020_0000, 64, 3, root);
    map_frame(f);
    frame_pages(f, 2, 1, pages);
    leaf = leaf_of(f, pages[0]);
    u_axi.read_hold_at[leaf] = 1;
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    u_axi.b_hold = 1;
    start_frame(f);
    u_pixel.hold_last = 0;
    u_pixel.add_line(f.width / 2, 1, 1);
    u_pixel.add_line(f.width / 2, 0, 1);
    u_pixel.wait_empty(100000);
    deadline = $realtime + 20000.0;
    while (u_axi.aw_total < DRAIN_BURSTS || !u_axi.holds_read(leaf) || u_axi.reads.size() != 1) begin
      @(posedge wclk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d bursts and %0d reads open, expected %0d bursts and the held leaf read",
                       what, u_axi.aw_total, u_axi.reads.size(), DRAIN_BURSTS));
      end
    end

    // Stopped between lines, the first flush waits for the frame's B responses
    reg_write(REG_CTRL, irq_mask);
    rclk_cycles(12);
    reads_before = u_axi.ar_total;
    reg_write(REG_FLUSH, 32'h1);
    rclk_cycles(12);
    expect_reg(REG_STATUS, STATUS_BUSY | STATUS_FLUSH_BUSY, STATUS_BUSY | STATUS_FLUSH_BUSY,
               {what, ": frame draining and the first flush open"});
    reg_write(REG_FLUSH, 32'h1);
    rclk_cycles(12);

    released_at = u_axi.cycle + 20;
    for (int k = 0; k < DRAIN_BURSTS; k++) begin
      u_axi.b_release.push_back(released_at + k);
    end
    u_axi.release_read(leaf, 20 + DRAIN_BURSTS + delay);
    deadline = $realtime + 20000.0;
    while (u_axi.b_total < DRAIN_BURSTS || u_axi.last_at(u_axi.r_log, leaf) < 0) begin
      @(posedge wclk);
      if ($realtime > deadline) begin
        fail($sformatf("%s: %0d of %0d B responses and no R for the held read", what, u_axi.b_total, DRAIN_BURSTS));
      end
    end
    u_axi.b_hold = 0;
    offset = int'(u_axi.last_at(u_axi.r_log, leaf) - u_axi.b_last_at);
    wait_flush(20000);
    wait_drained(20000);
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, {what, ": idle after the drain"});
    if (u_axi.ar_total != reads_before) begin
      fail($sformatf("%s: %0d reads after the flush was written, expected none", what, u_axi.ar_total - reads_before));
    end
    note($sformatf("%s: held R %0d cycles after the B that completes the first flush", what, offset));
    check_frame(prior, 2, 1, what);
  endtask

  task automatic flush_drain_sweep(input bit [27:0] root);
    int offset;
    int earliest;
    int latest;
    u_axi.read_latency = 40;
    u_axi.write_latency = 40;
    earliest = 1000;
    latest = -1000;
    for (int delay = DRAIN_SWEEP_FIRST; delay <= DRAIN_SWEEP_LAST; delay++) begin
      flush_at_drain(root, delay, offset);
      earliest = offset < earliest ? offset : earliest;
      latest = offset > latest ? offset : latest;
    end
    if (earliest > -2 || latest < 8) begin
      fail($sformatf("flush at a frame's drain: the sweep covers only %0d to %0d cycles from the B to the held R", earliest, latest));
    end
  endtask

  // Short, long and unframed lines, partial bursts, and pairs offered under pix_halt
  task automatic test_framing();
    frame_t f;
    counters_t prior;
    bit [27:0] root;
    power_on();
    u_axi.read_latency = 30;
    u_axi.write_latency = 30;
    u_ring.word_gap = 2;
    u_pixel.idle_pct = 15;
    u_axi.w_stall_pct = 40;
    u_axi.aw_stall_pct = 30;
    root = new_root();
    f = make_frame(new_region(12'h100), 4096, 100, 7, root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.hold_last = HELD_PAIRS;
    u_pixel.add_line(5, 0, 1);
    u_pixel.add_line(50, 1, 1);
    u_pixel.add_line(20, 0, 1);
    u_pixel.add_line(70, 0, 1);
    u_pixel.add_line(10, 0, 0);
    u_pixel.add_line(40, 1, 1);
    u_pixel.add_line(1, 0, 1);
    u_pixel.add_line(50, 0, 1);
    u_pixel.add_line(50, 0, 1);
    finish_frame(100000);
    check_frame(prior, -1, 1, "short, long and unframed lines");

    // One-pair lines, so that a short line's last pair meets every position
    // of the pixel FIFO pointers. AW stalls far more than W, so W beats are
    // ready long before the AW of their burst is shown.
    u_axi.aw_stall_pct = 90;
    u_axi.w_stall_pct = 0;
    f = make_frame(new_region(12'h100), 4096, 100, 20, root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.hold_last = HELD_PAIRS;
    u_pixel.add_line(3, 1, 1);
    for (int line = 1; line < f.height - 1; line++) begin
      u_pixel.add_line(1, 0, 1);
    end
    u_pixel.add_line(f.width / 2, 0, 1);
    finish_frame(100000);
    check_frame(prior, -1, 1, "one-pair lines");
    u_pixel.idle_pct = 0;
    u_ring.word_gap = 0;
    u_axi.w_stall_pct = 0;
    u_axi.aw_stall_pct = 0;

    // A one-pair first line, padded to 1024 pixels while line 1 arrives at
    // full rate, so the pad outlasts the pixel FIFO many times over
    f = make_frame(new_region(12'h000), 4096, 1024, 4, root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    u_pixel.hold_last = HELD_PAIRS;
    u_pixel.add_line(1, 1, 1);
    for (int line = 1; line < f.height; line++) begin
      u_pixel.add_line(f.width / 2, 0, 1);
    end
    finish_frame(100000);
    check_frame(prior, -1, 1, "one-pair first line");

    // A frame does not start while WIDTH or HEIGHT is out of range
    for (int i = 0; i < 3; i++) begin
      f = make_frame(new_region(12'h000), 4096, i == 0 ? 14 : (i == 1 ? 7170 : 64), i == 2 ? 0 : 3, root);
      write_frame(f);
      reg_write(REG_CTRL, irq_mask | CTRL_ENABLE);
      rclk_cycles(30);
      expect_reg(REG_STATUS, STATUS_BUSY, 0, $sformatf("BUSY with WIDTH %0d and HEIGHT %0d", f.width, f.height));
      reg_write(REG_CTRL, irq_mask);
      rclk_cycles(12);
    end

    // A frame of 130 lines
    f = make_frame(new_region(12'h000), 64, 16, 130, root);
    map_frame(f);
    run_frame(f, 1, "130-line frame");

    // Partial last bursts
    f = make_frame(new_region(12'h040), 4096, 1000, 3, root);
    map_frame(f);
    run_frame(f, 1, "1000-pixel lines");
    f = make_frame(new_region(12'hF80), 128, 18, 5, root);
    map_frame(f);
    run_frame(f, 1, "18-pixel lines");
    f = make_frame(new_region(12'h000), 8192, 1366, 2, root);
    map_frame(f);
    run_frame(f, 1, "1366-pixel lines");

    // W held until the buffer reaches its halt level: pairs that meet pix_halt are kept
    f = make_frame(new_region(12'h040), 4096, 1000, 9, root);
    map_frame(f);
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    u_axi.w_hold = 1;
    start_frame(f);
    u_pixel.halt_cycles = 0;
    u_pixel.counting = 1;
    queue_frame(f);
    while (u_pixel.halt_cycles < 100) begin
      @(posedge pclk);
      if (u_pixel.holding()) begin
        fail("pix_halt never rose with W held and 36 KB sent");
      end
    end
    note($sformatf("pix_halt high with %0d pairs sent", u_pixel.sent.size()));
    u_axi.w_hold = 0;
    finish_frame(200000);
    u_pixel.counting = 0;
    check_frame(prior, -1, 1, "frame held at the halt level");

    quick_drain_sweep(root, PCLK_PERIOD, 1);
    quick_drain_sweep(root, 2.0 * PCLK_PERIOD, 3);
    pclk_period = PCLK_PERIOD;
  endtask

  // A frame that drains at once, followed closely by the next. Frame A's
  // pages are in the TLB, B returns in 2 cycles, and ENABLE stays 1, so A
  // has drained within a few cycles of its last pix_eol and the next frame
  // is armed while frame B (same settings) begins 2 or 3 pclk cycles later.
  // B must be taken whole or lost up to its next pix_sof, which it lacks.
  // Line 1 of A carries 1 to 60 pairs past WIDTH to sweep the phase. The
  // frame that is armed after A or B and ended by the final disable counts
  // in FRAMES. At half the nominal pclk every third count is run.
  localparam int QUICK_EXTRA_LAST = 60;

  task automatic quick_drain_sweep(input bit [27:0] root, input real period, input int step);
    frame_t f;
    counters_t prior;
    counters_t latest;
    bit [66:0] first_log [$];
    bit [66:0] second_log [$];
    int gap;
    int taken;
    int lost;
    string what;
    pclk_period = period;
    u_axi.write_latency = 2;
    u_axi.read_latency = 20;
    f = make_frame(new_region(12'h000), 8192, 64, 2, root);
    map_frame(f);
    run_frame(f, 0, $sformatf("frame before the quick drain sweep, pclk period %0.3f ns", period));
    taken = 0;
    lost = 0;
    read_counters(latest);
    for (int extra = 1; extra <= QUICK_EXTRA_LAST; extra += step) begin
      gap = 2 + extra % 2;
      what = $sformatf("quick drain, pclk period %0.3f ns, %0d extra pairs, B %0d cycles after", period, extra, gap);
      prior = latest;
      u_axi.clear_record();
      u_pixel.clear();
      clear_events();
      enable();
      u_pixel.hold_last = 0;
      u_pixel.add_line(32, 1, 1);
      u_pixel.add_line(32 + extra, 0, 1);
      u_pixel.add_gap(gap);
      u_pixel.add_frame(f.width, f.height);
      u_pixel.wait_empty(100000);
      repeat (300) @(posedge wclk);
      reg_write(REG_CTRL, irq_mask);
      rclk_cycles(12);
      wait_drained(100000);
      read_counters(latest);

      // Frame A, then B if it was taken, then the frame that the disable ended
      first_log.delete();
      second_log.delete();
      foreach (u_pixel.sent[i]) begin
        if (i < 64 + extra) begin
          first_log.push_back(u_pixel.sent[i]);
        end else begin
          second_log.push_back(u_pixel.sent[i]);
        end
      end
      load_translations(f);
      u_ref.clear_results();
      u_ref.predict(first_log, -1, 1);
      if (latest.frames - prior.frames == 3) begin
        taken++;
        u_ref.predict(second_log, -1, 2);
      end else if (latest.frames - prior.frames == 2) begin
        lost++;
      end else begin
        fail($sformatf("%s: FRAMES counted %0d, expected 2 (B lost) or 3 (B taken)", what,
                       latest.frames - prior.frames));
      end
      u_ref.frames++;
      check_image(what);
      check_transactions(what);
      check_counters(difference(latest, prior), what);
      check_events(what);
    end
    note($sformatf("quick drain, pclk period %0.3f ns: B taken whole %0d times, lost %0d times", period, taken, lost));
  endtask

  // Issue latency of isolated bursts
  // The bench sees a burst's start at the ports. Its last word is written
  // ISSUE_PIXEL_CYCLES after the first wclk edge at or after the pclk edge
  // that writes its last pair into the pixel FIFO, and its slot is written
  // ISSUE_WALK_CYCLES after the R handshake of its leaf descriptor. Taking the
  // earliest edge for the synchronizer keeps the figure at or above the real one.
  localparam int ISSUE_BOUND = 6;
  localparam int ISSUE_PIXEL_CYCLES = 3;
  localparam int ISSUE_WALK_CYCLES = 2;
  localparam int ISSUE_PAIRS = 8;
  localparam int ISSUE_OUTSTANDING_LIMIT = 65;

  int      issue_bound;
  bit      issue_watch;
  realtime wclk_edge_at;
  realtime issue_write_at;
  longint  wclk_index;
  bit      issue_write_due;
  longint  issue_word_start [$];
  bit      issue_word_tied [$];
  longint  issue_first_w [$];
  longint  issue_last_w [$];
  bit      issue_quiet [longint];
  int      issue_pairs;
  int      issue_beats;
  int      issue_outstanding;

  initial begin
    issue_bound = ISSUE_BOUND;
    if ($value$plusargs("issue_bound=%d", issue_bound) && issue_bound > ISSUE_BOUND) begin
      issue_bound = ISSUE_BOUND;
    end
    issue_watch = 0;
    wclk_edge_at = 0;
    issue_write_at = -1;
    wclk_index = 0;
    issue_write_due = 0;
  end

  function automatic void issue_clear();
    issue_word_start.delete();
    issue_word_tied.delete();
    issue_first_w.delete();
    issue_last_w.delete();
    issue_quiet.delete();
    issue_pairs = 0;
    issue_beats = 0;
    issue_outstanding = 0;
  endfunction

  // The pclk edge after a burst's last pair writes that pair into the FIFO.
  // Its wclk edge is the first at or after it, so an edge in the same time
  // step counts whichever process runs first.
  always @(posedge pclk) begin : issue_pixels
    realtime now_at;
    now_at = $realtime;
    if (issue_write_due) begin
      issue_word_start.push_back((wclk_edge_at == now_at ? wclk_index : wclk_index + 1) + ISSUE_PIXEL_CYCLES);
      issue_word_tied.push_back(wclk_edge_at == now_at);
      issue_write_at = now_at;
    end
    issue_write_due = 0;
    if (issue_watch && pix_valid) begin
      issue_pairs++;
      issue_write_due = issue_pairs % ISSUE_PAIRS == 0;
    end
  end

  // At the edge that begins cycle j the fabric model counts j, and the ports
  // still show cycle j - 1
  always @(posedge wclk) begin : issue_monitor
    longint cycle;
    cycle = u_axi.cycle - 1;
    wclk_index = u_axi.cycle;
    wclk_edge_at = $realtime;
    if (issue_write_at == wclk_edge_at && issue_word_tied.size() > 0) begin
      issue_word_tied[issue_word_tied.size() - 1] = 1;
    end
    if (issue_watch) begin
      issue_quiet[cycle] = m_axi_awready && m_axi_wready && issue_outstanding < ISSUE_OUTSTANDING_LIMIT;
      if (m_axi_wvalid && issue_beats % 2 == 0 && issue_first_w.size() == issue_beats / 2) begin
        issue_first_w.push_back(cycle);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        issue_beats++;
        if (issue_beats % 2 == 0) begin
          issue_last_w.push_back(cycle);
        end
      end
      if (m_axi_awvalid && m_axi_awready) begin
        issue_outstanding++;
      end
      if (m_axi_bvalid && m_axi_bready) begin
        issue_outstanding--;
      end
    end
  end

  // Judges every burst of the phase and returns the worst uncontended latency
  task automatic issue_judge(input bit [39:0] leaves [$], input int need, output int worst);
    longint page_start;
    longint start;
    longint finish;
    int latency;
    int measured;
    int page_later;
    int word_later;
    int tied;
    bit contended;
    if (issue_word_start.size() != leaves.size() || issue_first_w.size() != leaves.size()) begin
      fail($sformatf("isolated bursts: %0d bursts sent, %0d buffered and %0d seen on W",
                     leaves.size(), issue_word_start.size(), issue_first_w.size()));
    end
    worst = -1;
    measured = 0;
    page_later = 0;
    word_later = 0;
    tied = 0;
    foreach (leaves[k]) begin
      page_start = u_axi.last_at(u_axi.r_log, leaves[k]);
      if (page_start < 0) begin
        fail($sformatf("isolated bursts: burst %0d was resolved without an R beat of its leaf descriptor", k));
      end
      page_start = page_start - 1 + ISSUE_WALK_CYCLES;
      start = page_start > issue_word_start[k] ? page_start : issue_word_start[k];
      finish = issue_first_w[k];
      contended = k > 0 && issue_last_w[k - 1] >= start;
      for (longint c = start; c <= finish; c++) begin
        if (!issue_quiet.exists(c) || !issue_quiet[c]) begin
          contended = 1;
        end
      end
      if (contended) begin
        continue;
      end
      latency = int'(finish - start);
      measured++;
      if (page_start > issue_word_start[k]) begin
        page_later++;
      end else begin
        word_later++;
        tied += issue_word_tied[k];
      end
      worst = latency > worst ? latency : worst;
      if (latency > issue_bound) begin
        fail($sformatf("isolated bursts: burst %0d took %0d cycles to its first W beat, bound %0d (word in cycle %0d, page in cycle %0d, W in cycle %0d)",
                       k, latency, issue_bound, issue_word_start[k], page_start, finish));
      end
    end
    note($sformatf("isolated bursts: %0d of %0d measured, %0d with the page resolved last, %0d with the word written last (%0d of them with the FIFO write on a wclk edge), worst %0d cycles",
                   measured, leaves.size(), page_later, word_later, tied, worst));
    if (page_later < need || word_later < need) begin
      fail($sformatf("isolated bursts: only %0d and %0d bursts in the two orderings, need %0d each", page_later, word_later, need));
    end
  endtask

  // Lookups that race a fill: the later line's lookup of a page meets the fill
  // of the walk that the earlier line started, over a sweep of fill times
  localparam int RACE_FIRST = 12;
  localparam int RACE_COUNT = 24;

  task automatic race_frame(input frame_t f, input string what);
    counters_t prior;
    bit [35:0] pages [$];
    bit [39:0] leaf;
    bit [39:0] unused;
    bit [47:0] anchor_va;
    bit [39:0] anchor_pa;
    bit [1:0] state;
    bit [27:0] ppn;
    int count;
    int offset;
    int earliest;
    int latest;
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);

    // Page j holds lines 2j and 2j+1. Its leaf read is held until the first
    // AW of line 2j-1, whose release lets the prefetcher look page j up again.
    for (int j = 1; j <= RACE_COUNT; j++) begin
      frame_pages(f, 2 * j, 1, pages);
      leaf = leaf_of(f, pages[0]);
      anchor_va = f.base + 48'((2 * j - 1) * f.stride);
      u_axi.walk(f.root, anchor_va[47:12], state, ppn, unused);
      anchor_pa = {ppn, anchor_va[11:0]};
      u_axi.read_hold_at[leaf] = 1;
      u_axi.trigger_read_at[anchor_pa] = leaf;
      u_axi.trigger_delay_at[anchor_pa] = RACE_FIRST + j;
    end
    start_frame(f);
    u_pixel.hold_last = HELD_PAIRS;
    u_pixel.add_line(f.width / 2, 1, 1);
    for (int j = 1; j <= RACE_COUNT; j++) begin
      u_pixel.add_gap(80);
      u_pixel.add_line(f.width / 2, 0, 1);
      u_pixel.add_line(f.width / 2, 0, 1);
    end
    u_pixel.add_gap(80);
    u_pixel.add_line(f.width / 2, 0, 1);
    finish_frame(200000);
    check_frame(prior, -1, 1, what);
    frame_pages(f, 0, f.height, pages);
    foreach (pages[i]) begin
      leaf = leaf_of(f, pages[i]);
      count = u_axi.ar_count_at.exists(leaf) ? u_axi.ar_count_at[leaf] : 0;
      if (count != 1) begin
        fail($sformatf("%s: leaf descriptor of VA %h read %0d times, expected once", what, {pages[i], 12'd0}, count));
      end
    end
    if (u_axi.read_hold_at.size() != 0) begin
      fail($sformatf("%s: %0d held reads were never triggered", what, u_axi.read_hold_at.size()));
    end

    // The second lookup of page j follows the last AW of line 2j-1 by the
    // prefetcher's own delay, and the fill follows the R handshake by at most
    // 2 cycles. The sweep must carry the R handshake from well before that
    // AW to well after it, so that some race meets every cycle from f-2 to f+2.
    earliest = 1000;
    latest = -1000;
    for (int j = 1; j <= RACE_COUNT; j++) begin
      frame_pages(f, 2 * j, 1, pages);
      leaf = leaf_of(f, pages[0]);
      anchor_va = f.base + 48'((2 * j - 1) * f.stride + 64 * (f.width / 16 - 1));
      u_axi.walk(f.root, anchor_va[47:12], state, ppn, unused);
      anchor_pa = {ppn, anchor_va[11:0]};
      offset = int'(u_axi.last_at(u_axi.r_log, leaf) - u_axi.last_at(u_axi.aw_log, anchor_pa));
      earliest = offset < earliest ? offset : earliest;
      latest = offset > latest ? offset : latest;
    end
    note($sformatf("%s: R handshakes from %0d to %0d cycles after the last AW of the line before", what, earliest, latest));
    if (earliest > -4 || latest < 10) begin
      fail($sformatf("%s: the sweep covers only %0d to %0d cycles around the line release", what, earliest, latest));
    end
    u_axi.release_held();
  endtask

  // Isolated bursts: one burst per line and one page per line, each line sent
  // once the burst before it has left. Even lines find their page resolved.
  // Odd lines have their leaf R held and let go at a swept delay from the
  // line's last pair, which carries the slot write across the word write.
  localparam int ISOLATED_LINES = 64;
  localparam int ISOLATED_SWEEP = 12;
  localparam int ISOLATED_NEED = 12;

  // Waits for the phase's pair or W beat count to reach a target
  task automatic wait_issue_count(input bit beats, input int target, input string what);
    int waited;
    waited = 0;
    while ((beats ? issue_beats : issue_pairs) < target) begin
      @(posedge wclk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("isolated bursts: no %s after 20000 cycles", what));
      end
    end
  endtask

  task automatic isolated_bursts();
    frame_t f;
    counters_t prior;
    bit [47:0] va;
    bit [39:0] leaves [$];
    bit held;
    int worst;
    int waited;
    f = make_frame(new_region(12'h000), 4096, 16, ISOLATED_LINES, new_root());
    map_frame(f);
    for (int line = 0; line < f.height; line++) begin
      va = f.base + 48'(line * f.stride);
      leaves.push_back(leaf_of(f, va[47:12]));
      if (line % 2 == 1 && line < f.height - 1) begin
        u_axi.read_hold_at[leaves[line]] = 1;
      end
    end
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    issue_clear();
    issue_watch = 1;
    u_pixel.hold_last = 0;
    for (int line = 0; line < f.height; line++) begin
      held = line % 2 == 1 && line < f.height - 1;
      if (!held) begin
        waited = 0;
        while (u_axi.last_at(u_axi.r_log, leaves[line]) < 0) begin
          @(posedge wclk);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("isolated bursts: no R beat for the leaf of line %0d", line));
          end
        end
        repeat (line % 8) @(posedge wclk);
      end
      if (line == f.height - 1) begin
        u_pixel.hold_last = HELD_PAIRS;
      end
      u_pixel.add_line(ISSUE_PAIRS, line == 0, 1);
      if (held) begin
        wait_issue_count(0, ISSUE_PAIRS * (line + 1), "last pair");
        waited = 0;
        while (!u_axi.holds_read(leaves[line])) begin
          @(posedge wclk);
          waited++;
          if (waited > 20000) begin
            fail($sformatf("isolated bursts: the leaf read of line %0d never came", line));
          end
        end
        u_axi.release_read(leaves[line], (line / 2) % (ISOLATED_SWEEP + 1));
      end
      if (line < f.height - 1) begin
        wait_issue_count(1, 2 * (line + 1), "W beats");
        repeat (20) @(posedge wclk);
      end
    end
    finish_frame(100000);
    issue_watch = 0;
    check_frame(prior, -1, 1, "isolated bursts");
    issue_judge(leaves, ISOLATED_NEED, worst);
    $display("FIGURE issue_cycles %0d", worst);
  endtask

  task automatic test_fill_race();
    frame_t f;
    counters_t prior;
    bit [35:0] pages [$];
    bit [39:0] leaf;
    bit [27:0] root;
    int latency;
    power_on();
    u_axi.read_latency = 16;
    u_axi.write_latency = 30;
    root = new_root();

    // Issue latency: the first W beat follows the R that completes the head burst's walk
    f = make_frame(new_region(12'h000), 4096, 256, 2, root);
    map_frame(f);
    frame_pages(f, 0, 1, pages);
    leaf = leaf_of(f, pages[0]);
    u_axi.read_hold_at[leaf] = 1;
    u_axi.watch_read = leaf;
    u_axi.watch_armed = 1;
    read_counters(prior);
    u_axi.clear_record();
    u_pixel.clear();
    load_translations(f);
    start_frame(f);
    queue_frame(f);
    while (u_pixel.sent.size() < 128 || !u_axi.holds_read(leaf)) begin
      @(posedge pclk);
    end
    repeat (100) @(posedge wclk);
    u_axi.release_held();
    finish_frame(100000);
    latency = int'(u_axi.watch_first_w - u_axi.watch_response);
    note($sformatf("first W beat valid %0d cycles after the R handshake that completed its walk", latency - 1));
    if (u_axi.watch_response < 0 || u_axi.watch_first_w < 0 || latency - 1 > 8) begin
      fail($sformatf("first W beat %0d cycles after the R handshake that completed its walk, limit 8", latency - 1));
    end
    check_frame(prior, -1, 1, "frame held on its first walk");

    // Under a new root each frame starts with an empty TLB
    f = make_frame(new_region(12'h000), 2048, 32, 2 * RACE_COUNT + 2, new_root());
    map_frame(f);
    race_frame(f, "fill race under a new root");

    // Remapped pages, flushed: each refill goes to the way that holds the old row
    remap_lines(f, 0, f.height);
    wait_status(STATUS_IDLE, STATUS_IDLE, 20000, "idle before the remap flush");
    reg_write(REG_FLUSH, 32'h1);
    wait_flush(20000);
    race_frame(f, "fill race after remap and flush");

    isolated_bursts();
  endtask

  // Test selection: each test runs in its own process
  event start_test;

  initial begin
    wrst_n = 0;
    prst_n = 0;
    rrst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = 0;
    irq_mask = CTRL_IRQ_FRAME;
    judge_resets = 0;
    keep_events = 0;
    carried_events = 0;
    carried_fault = 0;
    carried_fault_vpn = 0;
    pclk_reset_cycles = 0;
    rclk_reset_cycles = 0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (test == "reset_all") begin
      wrst_n = 1;
      prst_n = 1;
      rrst_n = 1;
    end
    if (!(test inside {"workload", "lookup_rate", "drain_stall", "reset_wclk", "reset_pclk", "reset_rclk",
                       "reset_all", "fault", "flush_remap", "disable", "framing", "fill_race"})) begin
      fail($sformatf("unknown test %s", test));
    end
    #0.01;
    -> start_test;
  end

  task automatic passed();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    @(start_test);
    if (test == "workload") begin
      test_workload();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "lookup_rate") begin
      test_lookup_rate();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "drain_stall") begin
      test_drain_stall();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "reset_wclk") begin
      test_reset_wclk();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "reset_pclk") begin
      test_reset_pclk();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "reset_rclk") begin
      test_reset_rclk();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "reset_all") begin
      test_reset_all();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "fault") begin
      test_fault();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "flush_remap") begin
      test_flush_remap();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "disable") begin
      test_disable();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "framing") begin
      test_framing();
      passed();
    end
  end

  initial begin
    @(start_test);
    if (test == "fill_race") begin
      test_fill_race();
      passed();
    end
  end

  // Watchdog
  localparam real WATCHDOG_NS = 1000000.0;

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

endmodule
