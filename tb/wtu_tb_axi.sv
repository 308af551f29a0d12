`timescale 1ns/1ps

// Fabric and memory model that answers the unit's AXI4 master
module wtu_tb_axi (
  input  wire         clk,
  input  wire         rst_n,

  input  wire [3:0]   awid,
  input  wire [39:0]  awaddr,
  input  wire [7:0]   awlen,
  input  wire [2:0]   awsize,
  input  wire [1:0]   awburst,
  input  wire         awlock,
  input  wire [3:0]   awcache,
  input  wire [2:0]   awprot,
  input  wire [3:0]   awqos,
  input  wire         awvalid,
  output wire         awready,

  input  wire [255:0] wdata,
  input  wire [31:0]  wstrb,
  input  wire         wlast,
  input  wire         wvalid,
  output wire         wready,

  output wire [3:0]   bid,
  output wire [1:0]   bresp,
  output wire         bvalid,
  input  wire         bready,

  input  wire [3:0]   arid,
  input  wire [39:0]  araddr,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  input  wire         arlock,
  input  wire [3:0]   arcache,
  input  wire [2:0]   arprot,
  input  wire [3:0]   arqos,
  input  wire         arvalid,
  output wire         arready,

  output wire [3:0]   rid,
  output wire [255:0] rdata,
  output wire [1:0]   rresp,
  output wire         rlast,
  output wire         rvalid,
  input  wire         rready
);

  localparam int OUTSTANDING_LIMIT = 65;
  localparam int WALKERS = 4;
  localparam bit [27:0] NO_TABLE = 28'h0FFFFFF;

  typedef struct {
    bit [39:0]   addr;
    int          beats;
    longint      cycle;
    bit          error;
  } write_burst_t;

  typedef struct {
    bit [255:0]  data;
    bit [31:0]   strobe;
    bit          last;
  } beat_t;

  typedef struct {
    bit [3:0]    id;
    bit [39:0]   addr;
    bit [255:0]  data;
    bit [1:0]    resp;
    longint      ready;
  } read_t;

  typedef struct {
    longint      at;
    bit [39:0]   addr;
  } log_t;

  // Settings, changed by the test sequence
  int        read_latency;
  int        write_latency;
  int        aw_stall_pct;
  int        w_stall_pct;
  int        ar_stall_pct;
  bit        w_hold;
  bit        b_hold;
  longint    b_release [$];
  int        read_latency_at [bit [39:0]];
  bit        read_error_at [bit [39:0]];
  bit        write_error_page [bit [27:0]];
  bit        chaos;
  bit        stray_reads;
  bit        read_hold_at [bit [39:0]];
  bit [39:0] trigger_read_at [bit [39:0]];
  int        trigger_delay_at [bit [39:0]];
  bit [39:0] watch_read;
  bit        watch_armed;
  bit [39:0] leaf_trigger_reads [$];
  int        leaf_trigger_delay;
  bit        leaf_trigger_armed;

  // Memory and page-table pool
  bit [255:0] memory [bit [34:0]];
  bit         table_page [bit [27:0]];
  bit         used_page [bit [27:0]];
  int         table_level [bit [27:0]];

  // Record of what the master did since clear_record
  bit [31:0]  written [bit [34:0]];
  int         aw_count_at [bit [39:0]];
  int         ar_count_at [bit [39:0]];
  log_t       aw_log [$];
  log_t       ar_log [$];
  log_t       r_log [$];
  int         aw_total;
  int         w_total;
  int         b_total;
  int         b_error_total;
  int         ar_total;
  int         r_total;
  int         outstanding;
  int         outstanding_peak;
  int         stray_total;
  longint     b_last_at;
  longint     watch_response;
  longint     watch_first_w;

  // Channel state
  write_burst_t wait_data [$];
  write_burst_t wait_response [$];
  beat_t        early_beats [$];
  read_t        reads [$];
  bit           read_busy [WALKERS];
  bit           chain_valid [WALKERS];
  int           chain_level [WALKERS];
  bit [27:0]    chain_next [WALKERS];
  longint       aw_accepted;
  longint       w_accepted;
  bit           stray_now;
  bit           stray_last [WALKERS];
  bit [39:0]    rid_addr;
  longint       cycle;
  longint       last_response;

  logic         awready_q;
  logic         wready_q;
  logic         arready_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         rvalid_q;
  logic [3:0]   rid_q;
  logic [255:0] rdata_q;
  logic [1:0]   rresp_q;

  // Previous cycle, for the stability rule
  logic         aw_waiting;
  logic [39:0]  aw_waiting_addr;
  logic         w_waiting;
  logic [288:0] w_waiting_payload;
  logic         ar_waiting;
  logic [43:0]  ar_waiting_payload;

  int           reset_cycles;

  // Outputs change 100 ps after the edge so that no clock-tree delta can race them
  assign #0.1 awready = awready_q;
  assign #0.1 wready  = wready_q;
  assign #0.1 arready = arready_q;
  assign #0.1 bvalid  = bvalid_q;
  assign #0.1 bresp   = bresp_q;
  assign #0.1 rvalid  = rvalid_q;
  assign #0.1 rid     = rid_q;
  assign #0.1 rdata   = rdata_q;
  assign #0.1 rresp   = rresp_q;
  assign bid = 4'd0;
  assign rlast = 1'b1;

  function automatic void fail(input string message);
    $display("BENCH FAIL: axi at %0.1f ns: %s", $realtime, message);
    $finish;
  endfunction

  // Defaults
  initial begin
    read_latency = 20;
    write_latency = 20;
    aw_stall_pct = 0;
    w_stall_pct = 0;
    ar_stall_pct = 0;
    w_hold = 0;
    b_hold = 0;
    chaos = 0;
    stray_reads = 0;
    watch_read = 0;
    watch_armed = 0;
    leaf_trigger_delay = 0;
    leaf_trigger_armed = 0;
    watch_response = -1;
    watch_first_w = -1;
    stray_now = 0;
    rid_addr = 0;
    aw_accepted = 0;
    w_accepted = 0;
    used_page[NO_TABLE] = 1;
    awready_q = 0;
    wready_q = 0;
    arready_q = 0;
    bvalid_q = 0;
    bresp_q = 0;
    rvalid_q = 0;
    rid_q = 0;
    rdata_q = 0;
    rresp_q = 0;
    cycle = 0;
    last_response = 0;
    reset_cycles = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    aw_waiting_addr = 0;
    w_waiting_payload = 0;
    ar_waiting_payload = 0;
    for (int i = 0; i < WALKERS; i++) begin
      read_busy[i] = 0;
      stray_last[i] = 0;
      chain_valid[i] = 0;
      chain_level[i] = 0;
      chain_next[i] = 0;
    end
    clear_record();
  end

  // Memory access
  function automatic bit [63:0] read_word(input bit [39:0] addr);
    bit [255:0] line;
    line = memory.exists(addr[39:5]) ? memory[addr[39:5]] : 256'd0;
    return line[64 * addr[4:3] +: 64];
  endfunction

  function automatic void write_word(input bit [39:0] addr, input bit [63:0] value);
    bit [255:0] line;
    line = memory.exists(addr[39:5]) ? memory[addr[39:5]] : 256'd0;
    line[64 * addr[4:3] +: 64] = value;
    memory[addr[39:5]] = line;
  endfunction

  function automatic bit [255:0] read_line(input bit [34:0] index);
    return memory.exists(index) ? memory[index] : 256'd0;
  endfunction

  function automatic void clear_record();
    written.delete();
    aw_count_at.delete();
    ar_count_at.delete();
    aw_log.delete();
    ar_log.delete();
    r_log.delete();
    aw_total = 0;
    w_total = 0;
    b_total = 0;
    b_error_total = 0;
    ar_total = 0;
    r_total = 0;
    outstanding_peak = 0;
    stray_total = 0;
    b_last_at = -1;
  endfunction

  // Page tables
  function automatic bit [63:0] descriptor(input bit [27:0] ppn, input bit valid);
    bit [63:0] word;
    // Bits outside valid and PPN are ignored by the walker, so they carry noise
    word = {$urandom, $urandom};
    word[39:12] = ppn;
    word[0] = valid;
    return word;
  endfunction

  // Tables and pages take random PPNs over the whole 40-bit space
  function automatic bit [27:0] new_page();
    bit [27:0] ppn;
    do begin
      ppn = 28'($urandom);
    end while (used_page.exists(ppn));
    used_page[ppn] = 1;
    return ppn;
  endfunction

  function automatic bit [27:0] new_table(input int level);
    bit [27:0] ppn;
    ppn = new_page();
    table_page[ppn] = 1;
    table_level[ppn] = level;
    for (int i = 0; i < 128; i++) begin
      memory.delete({ppn, 7'(i)});
    end
    return ppn;
  endfunction

  function automatic bit [39:0] descriptor_address(input bit [27:0] root, input bit [35:0] vpn, input int level);
    bit [27:0] table_ppn;
    bit [63:0] word;
    table_ppn = root;
    for (int i = 0; i < level; i++) begin
      word = read_word({table_ppn, 12'd0} + 40'(8 * vpn[35 - 9 * i -: 9]));
      table_ppn = word[39:12];
    end
    return {table_ppn, 12'd0} + 40'(8 * vpn[35 - 9 * level -: 9]);
  endfunction

  function automatic void map_page(input bit [27:0] root, input bit [35:0] vpn, input bit [27:0] ppn);
    bit [27:0] table_ppn;
    bit [39:0] addr;
    bit [63:0] word;
    table_ppn = root;
    for (int level = 0; level < 3; level++) begin
      addr = {table_ppn, 12'd0} + 40'(8 * vpn[35 - 9 * level -: 9]);
      word = read_word(addr);
      if (word[0] && table_page.exists(word[39:12])) begin
        table_ppn = word[39:12];
      end else begin
        table_ppn = new_table(level + 1);
        write_word(addr, descriptor(table_ppn, 1));
      end
    end
    addr = {table_ppn, 12'd0} + 40'(8 * vpn[8:0]);
    write_word(addr, descriptor(ppn, 1));
  endfunction

  // An invalid descriptor keeps a PPN that is no table, so a walker that ignores
  // the valid bit reads outside the tables and fails the run
  function automatic void invalidate(input bit [27:0] root, input bit [35:0] vpn, input int level);
    bit [39:0] addr;
    addr = descriptor_address(root, vpn, level);
    write_word(addr, descriptor(NO_TABLE, 0));
  endfunction

  function automatic void set_read_error(input bit [27:0] root, input bit [35:0] vpn, input int level);
    read_error_at[descriptor_address(root, vpn, level)] = 1;
  endfunction

  // Software walk: 1 resolved, 2 page fault, 3 walk error
  function automatic void walk(input bit [27:0] root, input bit [35:0] vpn,
                               output bit [1:0] state, output bit [27:0] ppn, output bit [39:0] leaf);
    bit [27:0] table_ppn;
    bit [39:0] addr;
    bit [63:0] word;
    table_ppn = root;
    state = 1;
    ppn = 0;
    leaf = 0;
    for (int level = 0; level < 4; level++) begin
      addr = {table_ppn, 12'd0} + 40'(8 * vpn[35 - 9 * level -: 9]);
      if (level == 3) begin
        leaf = addr;
      end
      if (read_error_at.exists(addr)) begin
        state = 3;
        return;
      end
      word = read_word(addr);
      if (!word[0]) begin
        state = 2;
        return;
      end
      table_ppn = word[39:12];
    end
    ppn = table_ppn;
  endfunction

  function automatic void release_held();
    foreach (reads[i]) begin
      if (read_hold_at.exists(reads[i].addr)) begin
        reads[i].ready = cycle;
      end
    end
    read_hold_at.delete();
    trigger_read_at.delete();
    trigger_delay_at.delete();
  endfunction

  function automatic void release_read(input bit [39:0] addr, input int delay);
    foreach (reads[i]) begin
      if (reads[i].addr == addr && read_hold_at.exists(addr)) begin
        reads[i].ready = cycle + delay;
      end
    end
    read_hold_at.delete(addr);
  endfunction

  function automatic int held_reads();
    int count;
    count = 0;
    foreach (reads[i]) begin
      if (read_hold_at.exists(reads[i].addr)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit holds_read(input bit [39:0] addr);
    foreach (reads[i]) begin
      if (reads[i].addr == addr && read_hold_at.exists(addr)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // Cycle of the last logged handshake at an address, or -1
  function automatic longint last_at(ref log_t log [$], input bit [39:0] addr);
    for (int i = log.size() - 1; i >= 0; i--) begin
      if (log[i].addr == addr) begin
        return log[i].at;
      end
    end
    return -1;
  endfunction

  // A stray R beat on offer is no transaction, and the stray source keeps
  // offering them after the frame has drained
  function automatic bit idle();
    return wait_data.size() == 0 && wait_response.size() == 0 && early_beats.size() == 0
           && reads.size() == 0 && !bvalid_q && !(rvalid_q && !stray_now);
  endfunction

  // Channels
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (chaos) begin
      // Noise on every input of the master, before a reset puts things right
      wait_data.delete();
      wait_response.delete();
      early_beats.delete();
      reads.delete();
      awready_q <= 1'($urandom);
      wready_q <= 1'($urandom);
      arready_q <= 1'($urandom);
      bvalid_q <= 1'($urandom);
      bresp_q <= 2'($urandom);
      rvalid_q <= 1'($urandom);
      rid_q <= 4'($urandom);
      rdata_q <= {8{$urandom}};
      rresp_q <= 2'($urandom);
    end else if (!rst_n) begin
      wait_data.delete();
      wait_response.delete();
      early_beats.delete();
      reads.delete();
      for (int i = 0; i < WALKERS; i++) begin
        read_busy[i] = 0;
        chain_valid[i] = 0;
      end
      outstanding = 0;
      last_response = 0;
      b_release.delete();
      aw_accepted = 0;
      w_accepted = 0;
      watch_armed = 0;
      stray_now = 0;
      awready_q <= 0;
      wready_q <= 0;
      arready_q <= 0;
      bvalid_q <= 0;
      rvalid_q <= 0;
      aw_waiting <= 0;
      w_waiting <= 0;
      ar_waiting <= 0;
      reset_cycles <= reset_cycles + 1;
      // Valid and ready from the master are judged once its reset synchronizer has acted
      if (reset_cycles >= 8 && (awvalid || wvalid || arvalid || bready || rready)) begin
        fail($sformatf("master drives valid or ready in reset (aw %b w %b ar %b b %b r %b)",
                       awvalid, wvalid, arvalid, bready, rready));
      end
    end else begin
      reset_cycles <= 0;
      check_stable();
      check_order();
      take_write_address();
      take_write_data();
      match_beats();
      send_response();
      take_read_address();
      send_read();
      awready_q <= $urandom_range(99) >= aw_stall_pct;
      wready_q <= !w_hold && ($urandom_range(99) >= w_stall_pct);
      // No AR is taken in the cycle of a stray R, so the ID is surely idle at the master
      arready_q <= !stray_now && ($urandom_range(99) >= ar_stall_pct);
    end
  end

  function automatic string stray_note(input bit [1:0] id);
    return stray_last[id] ? "; the last R beat on this ID was a stray one, offered while no read was outstanding" : "";
  endfunction

  task automatic check_stable();
    if (aw_waiting && (!awvalid || awaddr != aw_waiting_addr)) begin
      fail($sformatf("AW dropped or changed before awready (was %h)", aw_waiting_addr));
    end
    if (w_waiting && (!wvalid || {wdata, wstrb, wlast} != w_waiting_payload)) begin
      fail("W dropped or changed before wready");
    end
    if (ar_waiting && (!arvalid || {arid, araddr} != ar_waiting_payload)) begin
      fail($sformatf("AR dropped or changed before arready (was %h)", ar_waiting_payload));
    end
    aw_waiting <= awvalid && !awready;
    aw_waiting_addr <= awaddr;
    w_waiting <= wvalid && !wready;
    w_waiting_payload <= {wdata, wstrb, wlast};
    ar_waiting <= arvalid && !arready;
    ar_waiting_payload <= {arid, araddr};
  endtask

  // AWVALID of a burst is high no later than WVALID of its first beat
  task automatic check_order();
    longint burst;
    if (!wvalid) begin
      return;
    end
    burst = w_accepted / 2;
    if (aw_accepted + (awvalid ? 1 : 0) <= burst) begin
      fail($sformatf("W beat of burst %0d offered before its AW", burst));
    end
    if (watch_response >= 0 && watch_first_w < 0) begin
      watch_first_w = cycle;
    end
  endtask

  task automatic take_write_address();
    write_burst_t burst;
    if (!(awvalid && awready)) begin
      return;
    end
    aw_accepted++;
    if ((awid != 0 || awlen != 1 || awsize != 5 || awburst != 1 || awlock != 0
        || awcache != 4'b0011 || awprot != 0 || awqos != 0 || awaddr[5:0] != 0)) begin
      fail($sformatf("AW attributes: id %0d len %0d size %0d burst %0d lock %0d cache %h prot %0d qos %0d addr %h",
                     awid, awlen, awsize, awburst, awlock, awcache, awprot, awqos, awaddr));
    end
    burst.addr = awaddr;
    burst.beats = 0;
    burst.cycle = cycle;
    burst.error = write_error_page.exists(awaddr[39:12]);
    wait_data.push_back(burst);
    outstanding++;
    aw_count_at[awaddr] = aw_count_at.exists(awaddr) ? aw_count_at[awaddr] + 1 : 1;
    aw_log.push_back('{cycle, awaddr});
    aw_total++;
    if (outstanding > outstanding_peak) begin
      outstanding_peak = outstanding;
    end
    if (outstanding > OUTSTANDING_LIMIT) begin
      fail($sformatf("%0d bursts outstanding without B, limit %0d", outstanding, OUTSTANDING_LIMIT));
    end
    // A held read is let go a set delay after the AW that triggers it
    if (trigger_read_at.exists(awaddr)) begin
      foreach (reads[i]) begin
        if (reads[i].addr == trigger_read_at[awaddr] && read_hold_at.exists(reads[i].addr)) begin
          reads[i].ready = cycle + trigger_delay_at[awaddr];
        end
      end
      read_hold_at.delete(trigger_read_at[awaddr]);
      trigger_read_at.delete(awaddr);
    end
  endtask

  task automatic take_write_data();
    if (wvalid && wready) begin
      early_beats.push_back('{wdata, wstrb, wlast});
      w_accepted++;
    end
  endtask

  // W follows AW order, a beat may come before its AW
  task automatic match_beats();
    beat_t beat;
    bit [39:0] addr;
    bit [255:0] line;
    while (early_beats.size() > 0 && wait_data.size() > 0) begin
      beat = early_beats.pop_front();
      addr = wait_data[0].addr + 40'(32 * wait_data[0].beats);
      if (beat.last != (wait_data[0].beats == 1)) begin
        fail($sformatf("WLAST %0d on beat %0d of burst %h", beat.last, wait_data[0].beats, wait_data[0].addr));
      end
      if (!wait_data[0].error) begin
        line = read_line(addr[39:5]);
        for (int i = 0; i < 32; i++) begin
          if (beat.strobe[i]) begin
            line[8 * i +: 8] = beat.data[8 * i +: 8];
          end
        end
        memory[addr[39:5]] = line;
        written[addr[39:5]] = (written.exists(addr[39:5]) ? written[addr[39:5]] : 32'd0) | beat.strobe;
      end
      w_total++;
      wait_data[0].beats++;
      if (wait_data[0].beats == 2) begin
        write_burst_t done;
        longint ready;
        done = wait_data.pop_front();
        ready = done.cycle + write_latency;
        if (ready < cycle + 1) begin
          ready = cycle + 1;
        end
        if (ready < last_response) begin
          ready = last_response;
        end
        last_response = ready;
        done.cycle = ready;
        wait_response.push_back(done);
      end
    end
    if (early_beats.size() > 2 * OUTSTANDING_LIMIT) begin
      fail("W beats run far ahead of AW");
    end
  endtask

  task automatic send_response();
    bit busy;
    busy = bvalid_q;
    if (bvalid && bready) begin
      outstanding--;
      b_total++;
      b_last_at = cycle;
      if (bresp_q != 0) begin
        b_error_total++;
      end
      busy = 0;
    end
    // Under b_hold a response leaves only at a cycle that the test has released
    if (!busy && wait_response.size() > 0 && wait_response[0].cycle <= cycle
        && (!b_hold || (b_release.size() > 0 && b_release[0] <= cycle))) begin
      write_burst_t done;
      if (b_hold) begin
        void'(b_release.pop_front());
      end
      done = wait_response.pop_front();
      bresp_q <= done.error ? 2'b10 : 2'b00;
      busy = 1;
    end
    bvalid_q <= busy;
  endtask

  task automatic take_read_address();
    read_t read;
    int latency;
    int level;
    bit [63:0] word;
    if (!(arvalid && arready)) begin
      return;
    end
    if (arlen != 0 || arsize != 3 || arburst != 1 || arlock != 0 || arcache != 4'b0011
        || arprot != 0 || arqos != 0 || araddr[2:0] != 0 || arid >= WALKERS) begin
      fail($sformatf("AR attributes: id %0d len %0d size %0d burst %0d lock %0d cache %h prot %0d qos %0d addr %h",
                     arid, arlen, arsize, arburst, arlock, arcache, arprot, arqos, araddr));
    end
    if (read_busy[arid[1:0]]) begin
      fail($sformatf("second read outstanding on ARID %0d%s", arid, stray_note(arid[1:0])));
    end
    if (!table_page.exists(araddr[39:12])) begin
      fail($sformatf("AR %h on ARID %0d lies outside the page tables%s", araddr, arid, stray_note(arid[1:0])));
    end

    // Levels 1 and 2 only continue a walk, in the table that the previous read named
    level = table_level[araddr[39:12]];
    if ((level == 1 || level == 2)
        && !(chain_valid[arid[1:0]] && chain_level[arid[1:0]] == level - 1 && chain_next[arid[1:0]] == araddr[39:12])) begin
      fail($sformatf("AR %h on ID %0d reads level %0d out of walk order", araddr, arid, level));
    end
    word = read_word(araddr);
    chain_valid[arid[1:0]] = word[0] && !read_error_at.exists(araddr) && level < 3;
    chain_level[arid[1:0]] = level;
    chain_next[arid[1:0]] = word[39:12];

    read_busy[arid[1:0]] = 1;
    latency = read_latency_at.exists(araddr) ? read_latency_at[araddr] : read_latency;
    read.id = arid;
    read.addr = araddr;
    read.data = read_line(araddr[39:5]);
    read.resp = read_error_at.exists(araddr) ? 2'b10 : 2'b00;
    read.ready = read_hold_at.exists(araddr) ? 64'h7FFF_FFFF_FFFF_FFFF : cycle + latency;
    reads.push_back(read);
    ar_count_at[araddr] = ar_count_at.exists(araddr) ? ar_count_at[araddr] + 1 : 1;
    ar_log.push_back('{cycle, araddr});
    ar_total++;
  endtask

  // Reads of different IDs complete in order of their latency. A stray R
  // carries an ID with no read outstanding and a descriptor that names no
  // table, so a master that takes it fails the run.
  task automatic send_read();
    bit busy;
    int pick;
    busy = rvalid_q;
    if (rvalid && rready) begin
      stray_last[rid_q[1:0]] = stray_now;
      if (!stray_now) begin
        r_total++;
        r_log.push_back('{cycle, rid_addr});
        read_busy[rid_q[1:0]] = 0;
        if (leaf_trigger_armed && table_level[rid_addr[39:12]] == 3) begin
          leaf_trigger_armed = 0;
          foreach (leaf_trigger_reads[i]) begin
            release_read(leaf_trigger_reads[i], leaf_trigger_delay);
          end
          leaf_trigger_reads.delete();
        end
        if (watch_armed && rid_addr == watch_read) begin
          watch_armed = 0;
          watch_response = cycle;
          watch_first_w = -1;
        end
      end
      stray_now = 0;
      busy = 0;
    end
    if (!busy) begin
      pick = -1;
      for (int i = 0; i < reads.size(); i++) begin
        if (reads[i].ready <= cycle && (pick < 0 || reads[i].ready < reads[pick].ready)) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        rid_q <= reads[pick].id;
        rid_addr = reads[pick].addr;
        rdata_q <= reads[pick].data;
        rresp_q <= reads[pick].resp;
        reads.delete(pick);
        busy = 1;
      end else if (stray_reads) begin
        // A beat for the ID of an AR just raised comes before that read is
        // outstanding, since arready stays 0 in the beat's cycle
        pick = -1;
        if (arvalid && !ar_waiting && arid < WALKERS && !read_busy[arid[1:0]]) begin
          pick = arid;
        end else if ($urandom_range(15) == 0) begin
          for (int id = 0; id < WALKERS; id++) begin
            if (pick < 0 && !read_busy[id] && !(arvalid && arid == id)) begin
              pick = id;
            end
          end
        end
        if (pick >= 0) begin
          rid_q <= 4'(pick);
          rdata_q <= {4{descriptor(NO_TABLE, 1)}};
          rresp_q <= 2'b00;
          stray_now = 1;
          stray_total++;
          busy = 1;
        end
      end
    end
    rvalid_q <= busy;
  endtask

endmodule
