`timescale 1ns/1ps

module rfu_tb;

  // LIMITS AND REGISTER MAP
  localparam int MAX_LINES = 16384;
  localparam int MAX_WR = 8192;
  localparam int MAX_NODE = 4096;
  localparam int MAX_REGS = 1024;

  localparam bit [5:0] CTRL = 6'h00;
  localparam bit [5:0] STATUS = 6'h01;
  localparam bit [5:0] BLOCK_BASE = 6'h02;
  localparam bit [5:0] POSITION_BASE = 6'h03;
  localparam bit [5:0] BLOCK_COUNT = 6'h04;
  localparam bit [5:0] NODE_BASE = 6'h05;
  localparam bit [5:0] OVERFLOW_BASE = 6'h06;
  localparam bit [5:0] OVERFLOW_NEXT = 6'h07;
  localparam bit [5:0] OVERFLOW_LIMIT = 6'h08;
  localparam bit [5:0] PRECISION = 6'h09;
  localparam bit [5:0] BLOCKS_DONE = 6'h0A;
  localparam bit [5:0] NODES_DROPPED = 6'h0E;
  localparam bit [5:0] SENSOR_CTRL = 6'h0F;
  localparam bit [5:0] SENSOR_CODE = 6'h10;
  localparam bit [5:0] ID = 6'h11;
  localparam bit [31:0] ID_VALUE = 32'h5246_5531;

  localparam real MODEL_NS = 0.05;        // port models drive inputs this long after the rising edge
  localparam real DRIVE_NS = 0.1;         // sequences and the register port drive after the models
  localparam real SENS_RESET_NS = 40.0;   // four sens_clk cycles
  localparam int CORE_RESET_CYCLES = 8;
  localparam int MAX_IN_FLIGHT = 640;
  localparam int READS_PER_BLOCK = 5;
  localparam int VBUF_SLOTS = 32;
  localparam real CONVERSION_NS = 200.0;  // 20 sens_clk cycles of the sensor model

  // CLOCKS AND RESETS
  real period_ns;
  logic clk = 1'b0;
  logic sens_clk = 1'b0;
  logic rst_n = 1'b0;
  logic sens_rst_n = 1'b0;
  bit rst_n_next = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The sensor clock starts at an odd phase so that its edges drift across the core cycle.
  initial begin
    #3.1;
    forever #5.0 sens_clk = ~sens_clk;
  end

  // DUT
  logic [551:0] bus_in;
  logic [551:0] bus_out;
  logic rd_req_valid;
  logic [31:0] rd_req_addr;
  logic rd_req_ready;
  logic rd_rsp_valid;
  logic [511:0] rd_rsp_data;
  logic rd_rsp_ready;
  logic wr_valid;
  logic [31:0] wr_addr;
  logic [511:0] wr_data;
  logic wr_ready;
  logic node_valid;
  logic [31:0] node_addr;
  logic [511:0] node_data;
  logic node_ready;
  logic cfg_req;
  logic cfg_we;
  logic [5:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  rfu dut (
    .clk(clk),
    .rst_n(rst_n),
    .sens_clk(sens_clk),
    .sens_rst_n(sens_rst_n),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .rd_req_valid(rd_req_valid),
    .rd_req_addr(rd_req_addr),
    .rd_req_ready(rd_req_ready),
    .rd_rsp_valid(rd_rsp_valid),
    .rd_rsp_data(rd_rsp_data),
    .rd_rsp_ready(rd_rsp_ready),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .node_valid(node_valid),
    .node_addr(node_addr),
    .node_data(node_data),
    .node_ready(node_ready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  string test_name;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 100000;

  function automatic void fail(string message);
    errors++;
    if (errors <= 12)
      $display("BENCH FAIL at cycle %0d (%s): %s", cycle, test_name, message);
    if (errors == 12) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // A check that can fail for many blocks or points shows its first three
  // failures and counts the rest.
  int misses;

  function automatic void miss(string message);
    misses++;
    if (misses <= 3)
      fail(message);
  endfunction

  function automatic void misses_total(string what);
    if (misses > 3)
      fail($sformatf("%s: %0d failures in all, the first three shown", what, misses));
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endtask

  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // RANDOM VALUES
  function automatic bit [511:0] random_line();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit [551:0] random_bus();
    bit [551:0] value;
    value[511:0] = random_line();
    value[543:512] = $urandom;
    value[551:544] = 8'($urandom);
    return value;
  endfunction

  // READY PATTERNS
  // Ports 0 to 3 are rd_req_ready, wr_ready, node_ready and the L1's offer of a due return.
  int ready_pct [4];
  bit ready_bursty;
  bit ready_state [4];
  int ready_run [4];
  int req_force;                          // -1 follows ready_pct, else drives rd_req_ready
  int wr_force;                           // -1 follows the pattern, else drives wr_ready
  int write_period;                       // wr_ready 1 for write_on cycles of every write_period
  int write_on;
  longint write_phase;
  int offer_period;                       // returns offered in offer_on cycles of every offer_period
  int offer_on;
  bit garble_idle;                        // random data on inputs that are not valid

  function automatic bit ready_draw(int port);
    if (!ready_bursty)
      return $urandom_range(99) < ready_pct[port];
    if (ready_run[port] == 0) begin
      ready_state[port] = $urandom_range(99) < ready_pct[port];
      ready_run[port] = $urandom_range(24, 1);
    end
    ready_run[port]--;
    return ready_state[port];
  endfunction

  function automatic bit write_draw();
    if (wr_force >= 0)
      return wr_force[0];
    if (write_period > 0)
      return (cycle - write_phase) % write_period < write_on;
    return ready_draw(1);
  endfunction

  function automatic bit offer_draw();
    if (offer_period > 0)
      return cycle % offer_period < offer_on;
    return ready_draw(3);
  endfunction

  task automatic periodic_off();
    wr_force = -1;
    write_period = 0;
    offer_period = 0;
  endtask

  task automatic all_ready(int latency);
    for (int port = 0; port < 4; port++)
      ready_pct[port] = 100;
    ready_bursty = 0;
    garble_idle = 0;
    cfg_gap_max = 0;
    cfg_hold_max = 0;
    l1_latency = latency;
    periodic_off();
  endtask

  task automatic random_ready(int req_pct, int wr_pct, int node_pct, int offer_pct, bit bursty, int latency);
    ready_pct[0] = req_pct;
    ready_pct[1] = wr_pct;
    ready_pct[2] = node_pct;
    ready_pct[3] = offer_pct;
    ready_bursty = bursty;
    garble_idle = 1;
    cfg_gap_max = 4;
    cfg_hold_max = 3;
    l1_latency = latency;
    periodic_off();
  endtask

  // SAMPLES
  // Every check and model reads copies taken in the middle of the cycle, which
  // are the values that the next rising edge sees.
  logic s_rd_req_valid;
  logic [31:0] s_rd_req_addr;
  logic s_rd_req_ready;
  logic s_rd_rsp_valid;
  logic s_rd_rsp_ready;
  logic s_wr_valid;
  logic [31:0] s_wr_addr;
  logic [511:0] s_wr_data;
  logic s_wr_ready;
  logic s_node_valid;
  logic [31:0] s_node_addr;
  logic [511:0] s_node_data;
  logic s_node_ready;
  logic s_cfg_req;
  logic s_cfg_we;
  logic s_cfg_ack;
  logic [31:0] s_cfg_rdata;
  logic [551:0] s_bus_in;
  logic [551:0] s_bus_in_before;

  // RESET TRACKING
  longint rst_fall_cycle = 0;
  longint rst_rise_cycle = -100;
  bit quiet_ports = 1'b1;                 // outputs held at 0 until the job after reset
  bit quiet_cfg = 1'b1;                   // cfg_ack held at 0 until the access after reset
  bit sensor_reset_seen = 1'b0;           // a reset since the last sensor code was read

  // L1 MODEL
  typedef struct {
    bit [31:0] addr;
    bit [511:0] data;
    longint due;
    longint block;                        // block of the job, else -1
  } read_t;

  bit [511:0] l1_image [bit [31:0]];
  read_t l1_queue [$];
  int l1_latency;
  bit l1_offered;
  int l1_outstanding;
  int l1_peak;                            // most lines in flight in the current job
  bit l1_over;
  int l1_discarded;
  longint l1_accepts [$];                 // edges of accepted requests, logged by the reset runs

  // Requests of the current job and the block that each must belong to.
  longint job_reads;
  bit [4:0] job_read_mask;
  bit job_active;

  function automatic void l1_accept(bit [31:0] addr);
    read_t item;
    longint block;
    bit [31:0] lines [5];
    int which;
    item.addr = addr;
    item.due = cycle + l1_latency;
    item.block = job_active ? job_reads / READS_PER_BLOCK : -1;
    if (l1_image.exists(addr))
      item.data = l1_image[addr];
    else begin
      item.data = random_line();
      fail($sformatf("read of line %08h, which is not in the memory image", addr));
    end
    l1_queue.push_back(item);
    l1_outstanding++;
    l1_accepts.push_back(cycle);
    if (l1_outstanding > l1_peak)
      l1_peak = l1_outstanding;
    if (l1_outstanding > MAX_IN_FLIGHT && !l1_over) begin
      l1_over = 1;
      fail($sformatf("%0d read lines in flight (accepted and not yet taken back), above %0d", l1_outstanding,
                     MAX_IN_FLIGHT));
    end
    if (!job_active)
      return;

    // Five requests of each block, back to back and in block order
    block = job_reads / READS_PER_BLOCK;
    lines[0] = job_block_base + 32'(2 * block);
    lines[1] = job_block_base + 32'(2 * block + 1);
    lines[2] = job_position_base + 32'(3 * block);
    lines[3] = job_position_base + 32'(3 * block + 1);
    lines[4] = job_position_base + 32'(3 * block + 2);
    which = -1;
    for (int k = 0; k < 5; k++)
      if (addr == lines[k] && !job_read_mask[k] && which < 0)
        which = k;
    if (block >= job_block_count)
      fail($sformatf("read %0d of line %08h lies beyond the %0d blocks of the job", job_reads, addr, job_block_count));
    else if (which < 0)
      fail($sformatf("read %0d of line %08h is not one of the five lines of block %0d", job_reads, addr, block));
    else
      job_read_mask[which] = 1'b1;
    job_reads++;
    if (job_reads % READS_PER_BLOCK == 0)
      job_read_mask = '0;
  endfunction

  function automatic void l1_taken();
    read_t item;
    if (l1_queue.size() == 0) begin
      fail("a read return was taken with none offered");
      return;
    end
    item = l1_queue.pop_front();
    l1_outstanding--;
    l1_offered = 0;
    if (job_active && item.block >= 0 && !vbuf_block.exists(item.block)) begin
      vbuf_block[item.block] = 1;
      vbuf_blocks++;
    end
  endfunction

  // The L1 discards the return of every request accepted before rst_n rises.
  function automatic void l1_flush();
    l1_discarded += l1_queue.size();
    l1_queue.delete();
    l1_offered = 0;
    l1_outstanding = 0;
    rd_rsp_valid = 1'b0;
  endfunction

  function automatic void l1_offer();
    if (l1_offered)
      return;
    if (l1_queue.size() > 0 && l1_queue[0].due <= cycle && offer_draw()) begin
      rd_rsp_valid = 1'b1;
      rd_rsp_data = l1_queue[0].data;
      l1_offered = 1;
    end else begin
      rd_rsp_valid = 1'b0;
      if (garble_idle)
        rd_rsp_data = random_line();
    end
  endfunction

  // WRITE AND NODE PORTS
  logic [543:0] exp_wr [MAX_WR];
  logic [543:0] exp_node [MAX_NODE];
  int n_wr;
  int n_node;
  int wr_index;
  int node_index;
  string job_name;

  // Job registers as latched at START, from the bench's own copy of the writes.
  bit [31:0] shadow [64];
  bit [31:0] job_block_base;
  bit [31:0] job_position_base;
  longint job_block_count;
  bit [31:0] job_overflow_base;

  // Write order. The lines of unsplit blocks form one sequence in block order.
  // Each split block forms a sequence of its own, overflow slot first, and these
  // may interleave with the rest. A line's rank orders it within its sequence.
  int wr_entry [bit [31:0]];              // expected entry of each line address
  bit wr_written [MAX_WR];
  int wr_stream [MAX_WR];                 // 0 for unsplit blocks, else 1 + the split block
  longint wr_rank [MAX_WR];
  longint stream_rank [int];              // rank of the last line taken in each sequence
  longint done_block [MAX_WR];            // block whose own slot ends with this entry, else -1
  longint block_done [];                  // completion edge of each block, for the throughput figure
  longint own_slots_done;                 // blocks whose own slot's last line has been written

  // Blocks that may hold a vertex-buffer slot, as seen from the ports: from the
  // first of their lines taken until the last line of their own slot is written.
  bit vbuf_block [longint];
  int vbuf_blocks;
  bit vbuf_watch;
  longint vbuf_faults;

  function automatic void show_difference(string port, int index, bit [543:0] expected, bit [31:0] addr, bit [511:0] data);
    int shown;
    fail($sformatf("%s entry %0d of %s: address %08h, expected %08h, data %0s", port, index, job_name, addr,
                   expected[543:512], data == expected[511:0] ? "matches" : "differs"));
    shown = 0;
    for (int word = 0; word < 16 && shown < 4; word++)
      if (data[32*word +: 32] != expected[32*word +: 32]) begin
        $display("    bits %0d:%0d expected %08h got %08h", 32 * word + 31, 32 * word, expected[32*word +: 32], data[32*word +: 32]);
        shown++;
      end
  endfunction

  function automatic void wr_transfer(bit [31:0] addr, bit [511:0] data);
    int entry;
    int stream;
    longint slot;
    bit line;
    wr_index++;
    if (memory_writes)
      memory_write(addr, data);
    if (recovery_pass) begin
      recovery_write(addr, data);
      return;
    end
    if (!wr_entry.exists(addr)) begin
      if (overflow_line(addr, slot, line))
        fail($sformatf("write port: line %08h (overflow slot %0d) is not expected in %s", addr, slot, job_name));
      else
        fail($sformatf("write port: line %08h is not expected in %s", addr, job_name));
      return;
    end
    entry = wr_entry[addr];
    stream = wr_stream[entry];
    if (wr_written[entry]) begin
      fail($sformatf("write port: line %08h written twice in %s", addr, job_name));
      return;
    end
    wr_written[entry] = 1;
    if (data != exp_wr[entry][511:0])
      show_difference("write port", entry, exp_wr[entry], addr, data);
    if (stream_rank.exists(stream) && wr_rank[entry] <= stream_rank[stream]) begin
      if (stream == 0)
        fail($sformatf("write port: line %08h of an unsplit block follows a later unsplit block", addr));
      else
        fail($sformatf("write port: line %08h of split block %0d follows a later line of that block", addr, stream - 1));
    end
    stream_rank[stream] = wr_rank[entry];
    if (done_block[entry] >= 0)
      block_written(done_block[entry]);
  endfunction

  function automatic void block_written(longint block);
    own_slots_done++;
    if (block_done.size() > 0)
      block_done[block] = cycle;
    if (vbuf_block.exists(block) && vbuf_block[block]) begin
      vbuf_block[block] = 0;
      vbuf_blocks--;
    end
  endfunction

  function automatic void node_transfer(bit [31:0] addr, bit [511:0] data);
    if (node_index >= n_node)
      fail($sformatf("node port: line %0d at %08h beyond the %0d lines expected in %s", node_index, addr, n_node, job_name));
    else if ({addr, data} != exp_node[node_index])
      show_difference("node port", node_index, exp_node[node_index], addr, data);
    node_index++;
  endfunction

  // SLOT SIZE
  // Each expected slot is decoded from its header to show that it fits 1,024
  // bits, that line 1 is written exactly when it holds more than 512 bits, and
  // that the bits beyond the slot's size are 0. The written lines must equal them.
  function automatic void slot_check(bit own, bit [31:0] addr, bit [511:0] line0, bit two_lines, bit [511:0] line1);
    bit [1023:0] slot;
    int vertices;
    int triangles;
    int record;
    int held;
    int size;
    int header;
    bit [15:0] half_a;
    slot = {line1, line0};
    vertices = int'(slot[136:132]);
    triangles = int'(slot[141:137]);
    record = int'(slot[123:120]) + int'(slot[127:124]) + int'(slot[131:128]) + 30;
    if (slot[123:120] > 6 || slot[127:124] > 6 || slot[131:128] > 6)
      fail($sformatf("slot at %08h has a width code above 6", addr));
    if (vertices > 16)
      fail($sformatf("slot at %08h holds %0d vertices", addr, vertices));
    if (own) begin
      if (vertices < 1 || triangles < 1 || triangles > 16)
        fail($sformatf("block slot at %08h has VCOUNT %0d and TCOUNT %0d", addr, vertices, triangles));
      header = 224 + 8 * vertices + 12 * triangles;
      held = vertices;
      if (slot[182]) begin
        half_a = '0;
        for (int j = 0; j < (triangles + 1) / 2; j++)
          for (int corner = 0; corner < 3; corner++)
            half_a[slot[224 + 8 * vertices + 12 * j + 4 * corner +: 4]] = 1'b1;
        held = $countones(half_a);
      end
    end else begin
      header = 192;
      held = vertices;
    end
    size = header + held * record;
    if (size > 1024) begin
      fail($sformatf("slot at %08h needs %0d bits, above 1,024", addr, size));
      return;
    end
    if (two_lines != (size > 512))
      fail($sformatf("slot at %08h of %0d bits is written as %0d line(s)", addr, size, two_lines ? 2 : 1));
    if ((slot >> size) != 0)
      fail($sformatf("slot at %08h has bits set beyond its %0d bits", addr, size));
  endfunction

  function automatic bit own_line(bit [31:0] addr, output longint block, output bit line);
    bit [31:0] offset;
    offset = addr - job_block_base;
    block = longint'(offset / 2);
    line = offset[0];
    return 64'(offset) < 2 * job_block_count;
  endfunction

  function automatic bit overflow_line(bit [31:0] addr, output longint slot, output bit line);
    bit [31:0] offset;
    offset = addr - job_overflow_base;
    slot = longint'(offset / 2);
    line = offset[0];
    return offset < 32'h2_0000;
  endfunction

  // Sequence, rank and slot of every expected write, from the job registers.
  function automatic void plan_writes();
    bit [31:0] addr;
    longint block;
    longint slot;
    bit line;
    bit own;
    bit two_lines;
    bit [511:0] line1;
    longint split_by_link [longint];
    bit split [longint];
    int last_own [longint];
    wr_entry.delete();
    stream_rank.delete();
    for (int entry = 0; entry < n_wr; entry++) begin
      addr = exp_wr[entry][543:512];
      wr_written[entry] = 0;
      done_block[entry] = -1;
      if (wr_entry.exists(addr))
        fail($sformatf("%s/wr.hex holds line %08h twice", job_name, addr));
      wr_entry[addr] = entry;
      if (own_line(addr, block, line)) begin
        last_own[block] = entry;
        if (!line && exp_wr[entry][182]) begin
          split[block] = 1;
          split_by_link[longint'(exp_wr[entry][180:165])] = block;
        end
      end
    end

    for (int entry = 0; entry < n_wr; entry++) begin
      addr = exp_wr[entry][543:512];
      own = own_line(addr, block, line);
      if (own && !split.exists(block)) begin
        wr_stream[entry] = 0;
        wr_rank[entry] = 2 * block + line;
      end else if (own) begin
        wr_stream[entry] = int'(block) + 1;
        wr_rank[entry] = 2 + line;
      end else if (overflow_line(addr, slot, line) && split_by_link.exists(slot)) begin
        wr_stream[entry] = int'(split_by_link[slot]) + 1;
        wr_rank[entry] = line;
      end else begin
        fail($sformatf("%s/wr.hex line %08h is in no block slot and no linked overflow slot", job_name, addr));
        continue;
      end
      if (line && !wr_entry.exists(addr - 1))
        fail($sformatf("%s/wr.hex writes line 1 of slot %08h without its line 0", job_name, addr - 1));
      if (!line) begin
        two_lines = wr_entry.exists(addr + 1);
        line1 = '0;
        if (two_lines)
          line1 = exp_wr[wr_entry[addr + 1]][511:0];
        slot_check(own, addr, exp_wr[entry][511:0], two_lines, line1);
      end
    end
    foreach (last_own[block])
      done_block[last_own[block]] = block;
  endfunction

  // RECOVERY CHECKS
  // Writes land in the L1 image, so a restarted job reads what the first run
  // wrote. Every slot that a written own slot links is noted with its block.
  bit memory_writes;
  bit recovery_pass;                      // writes are judged by slot, not by the job's plan
  longint slot_block [longint];           // block that links each overflow slot
  bit restart_lines [bit [31:0]];         // lines written since the restart
  longint saved_next;                     // OVERFLOW_NEXT as software set it for the mesh

  function automatic void memory_write(bit [31:0] addr, bit [511:0] data);
    longint block;
    longint slot;
    bit line;
    l1_image[addr] = data;
    if (!own_line(addr, block, line) || line || !data[182])
      return;
    slot = longint'(data[180:165]);
    if (slot_block.exists(slot) && slot_block[slot] != block)
      miss($sformatf("overflow slot %0d handed out twice, to blocks %0d and %0d", slot, slot_block[slot], block));
    else if (!slot_block.exists(slot) && slot < saved_next)
      miss($sformatf("overflow slot %0d handed out to block %0d, below the OVERFLOW_NEXT of %0d set for the mesh",
                     slot, block, saved_next));
    slot_block[slot] = block;
  endfunction

  function automatic void recovery_write(bit [31:0] addr, bit [511:0] data);
    longint block;
    longint slot;
    bit line;
    if (restart_lines.exists(addr))
      miss($sformatf("write port: line %08h written twice after the restart", addr));
    restart_lines[addr] = 1;
    if (own_line(addr, block, line)) begin
      if (wr_entry.exists(addr) && done_block[wr_entry[addr]] >= 0)
        block_written(block);
    end else if (!overflow_line(addr, slot, line))
      miss($sformatf("write port: line %08h after the restart is in no block slot and no overflow slot", addr));
  endfunction

  // Read port use over the current job, printed with the throughput figure
  longint port_cycles;
  longint no_request_cycles;
  longint held_return_cycles;

  // PORT MODELS
  // One process drives every input except the register port, so resets, the L1
  // discard and the ready patterns stay in a fixed order within the cycle.
  always @(posedge clk) begin
    cycle = cycle + 1;
    #(MODEL_NS);

    // A return may wait only while every vertex-buffer slot can be in use.
    if (vbuf_watch && job_active && s_rd_rsp_valid && !s_rd_rsp_ready && vbuf_blocks < VBUF_SLOTS) begin
      vbuf_faults++;
      if (vbuf_faults == 1)
        fail($sformatf("rd_rsp_ready is 0 with a return offered while at most %0d blocks hold vertex-buffer slots",
                       vbuf_blocks));
    end

    // Outputs are judged only once the power-up reset has acted.
    if (cycle > 3) begin
      if (s_rd_req_valid && s_rd_req_ready)
        l1_accept(s_rd_req_addr);
      if (s_rd_rsp_valid && s_rd_rsp_ready)
        l1_taken();
      if (s_wr_valid && s_wr_ready)
        wr_transfer(s_wr_addr, s_wr_data);
      if (s_node_valid && s_node_ready)
        node_transfer(s_node_addr, s_node_data);
    end

    if (rst_n_next != rst_n) begin
      rst_n = rst_n_next;
      if (rst_n) begin
        rst_rise_cycle = cycle;
        l1_flush();
      end else begin
        rst_fall_cycle = cycle;
        quiet_ports = 1;
        quiet_cfg = 1;
        sensor_reset_seen = 1;
      end
    end

    if (job_active) begin
      port_cycles++;
      if (!s_rd_req_valid)
        no_request_cycles++;
      if (s_rd_rsp_valid && !s_rd_rsp_ready)
        held_return_cycles++;
    end

    l1_offer();
    rd_req_ready = req_force >= 0 ? req_force[0] : ready_draw(0);
    wr_ready = write_draw();
    node_ready = ready_draw(2);
    bus_in = random_bus();
  end

  // MONITOR
  task automatic check_hold(string port, logic valid_before, logic ready_before, logic [31:0] addr_before,
                            logic [511:0] data_before, logic valid, logic [31:0] addr, logic [511:0] data);
    if (valid_before && !ready_before && (!valid || addr != addr_before || data != data_before))
      fail($sformatf("%s changed before its transfer (address %08h to %08h, valid %0d)", port, addr_before, addr, valid));
  endtask

  longint req_rise_cycle;
  bit access_open;

  task automatic check_register_port();
    longint latency;
    longint latest;
    if (!cfg_ack && cfg_rdata != 0)
      fail($sformatf("cfg_rdata is %08h while cfg_ack is 0", cfg_rdata));
    if (cfg_req && !s_cfg_req) begin
      req_rise_cycle = cycle;
      access_open = 1;
      if (cfg_ack)
        fail("cfg_ack is still 1 when cfg_req rises");
    end
    if (cfg_ack && !s_cfg_ack) begin
      latency = cycle - req_rise_cycle;
      latest = req_rise_cycle + 4;
      if (rst_rise_cycle + 8 > latest)
        latest = rst_rise_cycle + 8;
      if (!s_cfg_req)
        fail("cfg_ack rose without cfg_req");
      else if (!access_open)
        fail("cfg_ack rose twice for one request");
      else if (latency < 2 || cycle > latest)
        fail($sformatf("cfg_ack rose %0d cycles after cfg_req", latency));
      access_open = 0;
      if (s_cfg_we && cfg_rdata != 0)
        fail($sformatf("cfg_rdata is %08h for a write", cfg_rdata));
    end
    if (cfg_ack && s_cfg_ack && cfg_rdata != s_cfg_rdata)
      fail($sformatf("cfg_rdata changed from %08h to %08h while cfg_ack was 1", s_cfg_rdata, cfg_rdata));
    if (!cfg_ack && s_cfg_ack && s_cfg_req && !quiet_cfg)
      fail("cfg_ack fell while cfg_req was still 1");
    if (quiet_cfg && cfg_ack && cycle >= rst_fall_cycle + 3)
      fail("cfg_ack is 1 after reset before any access");
  endtask

  always @(negedge clk) begin
    if (cycle >= 3) begin
      if (bus_out != s_bus_in_before)
        fail($sformatf("bus_out differs from bus_in two cycles earlier (bits 31:0 %08h, expected %08h)",
                       bus_out[31:0], s_bus_in_before[31:0]));
      if (!(quiet_ports && cycle >= rst_fall_cycle + 3)) begin
        check_hold("rd_req", s_rd_req_valid, s_rd_req_ready, s_rd_req_addr, '0, rd_req_valid, rd_req_addr, '0);
        check_hold("wr", s_wr_valid, s_wr_ready, s_wr_addr, s_wr_data, wr_valid, wr_addr, wr_data);
        check_hold("node", s_node_valid, s_node_ready, s_node_addr, s_node_data, node_valid, node_addr, node_data);
      end else if (rd_req_valid || wr_valid || node_valid || rd_rsp_ready)
        fail($sformatf("after reset before the job: rd_req_valid %0d wr_valid %0d node_valid %0d rd_rsp_ready %0d",
                       rd_req_valid, wr_valid, node_valid, rd_rsp_ready));
      check_register_port();
    end

    s_rd_req_valid = rd_req_valid;
    s_rd_req_addr = rd_req_addr;
    s_rd_req_ready = rd_req_ready;
    s_rd_rsp_valid = rd_rsp_valid;
    s_rd_rsp_ready = rd_rsp_ready;
    s_wr_valid = wr_valid;
    s_wr_addr = wr_addr;
    s_wr_data = wr_data;
    s_wr_ready = wr_ready;
    s_node_valid = node_valid;
    s_node_addr = node_addr;
    s_node_data = node_data;
    s_node_ready = node_ready;
    s_cfg_req = cfg_req;
    s_cfg_we = cfg_we;
    s_cfg_ack = cfg_ack;
    s_cfg_rdata = cfg_rdata;
    s_bus_in_before = s_bus_in;
    s_bus_in = bus_in;
  end

  // REGISTER PORT
  int cfg_gap_max;
  int cfg_hold_max;
  int ticket_next;
  int ticket_serving;

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) next_cycle();
  endtask

  // Tickets keep the job poller from starving a second thread on the port.
  task automatic port_lock();
    int ticket;
    ticket = ticket_next;
    ticket_next++;
    while (ticket != ticket_serving)
      next_cycle();
  endtask

  task automatic port_unlock();
    ticket_serving++;
  endtask

  task automatic reg_access(bit we, bit [5:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
    longint start;
    port_lock();
    if (cfg_gap_max > 0)
      wait_cycles($urandom_range(cfg_gap_max));
    cfg_req = 1'b1;
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    quiet_cfg = 0;
    if (we && addr == CTRL && wdata[0])
      quiet_ports = 0;

    start = cycle;
    do begin
      next_cycle();
      if (cycle - start > 24) begin
        fail($sformatf("no cfg_ack for the access (cfg_we %0d) to register %02h", we, addr));
        finish_run();
      end
    end while (!s_cfg_ack);
    rdata = s_cfg_rdata;
    if (cfg_hold_max > 0)
      wait_cycles($urandom_range(cfg_hold_max));

    cfg_req = 1'b0;
    if (garble_idle) begin
      cfg_we = 1'($urandom);
      cfg_addr = 6'($urandom);
      cfg_wdata = $urandom;
    end
    start = cycle;
    do begin
      next_cycle();
      if (cycle - start > 24) begin
        fail($sformatf("cfg_ack stays 1 after cfg_req fell (register %02h)", addr));
        finish_run();
      end
    end while (s_cfg_ack);
    port_unlock();
  endtask

  task automatic reg_write(bit [5:0] addr, bit [31:0] value);
    bit [31:0] unused;
    reg_access(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(bit [5:0] addr, output bit [31:0] value);
    reg_access(1'b0, addr, '0, value);
  endtask

  task automatic reg_expect(bit [5:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value != expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  // Writes through here update the bench's copy of the job registers.
  task automatic reg_program(bit [5:0] addr, bit [31:0] value);
    reg_write(addr, value);
    shadow[addr] = value;
  endtask

  function automatic bit [31:0] reg_mask(bit [5:0] addr);
    case (addr)
      BLOCK_BASE, POSITION_BASE, NODE_BASE, OVERFLOW_BASE: return 32'hFFFF_FFFF;
      BLOCK_COUNT: return 32'h00FF_FFFF;
      OVERFLOW_NEXT: return 32'h0000_FFFF;
      OVERFLOW_LIMIT: return 32'h0001_FFFF;
      PRECISION: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] reset_value(bit [5:0] addr);
    return addr == ID ? ID_VALUE : 32'h0;
  endfunction

  // Job registers back to their reset values, with STATUS cleared.
  task automatic registers_to_reset();
    for (int addr = BLOCK_BASE; addr <= PRECISION; addr++)
      reg_program(6'(addr), 32'h0);
    reg_write(STATUS, 32'h1E);
  endtask

  // RESETS
  // The first access after reset is raised a set number of cycles after rst_n
  // rises, without the random gap of the ready patterns.
  task automatic first_access(int gap);
    int gap_max;
    gap_max = cfg_gap_max;
    cfg_gap_max = 0;
    wait_cycles(gap);
    reg_expect(STATUS, 32'h0, $sformatf("access %0d cycles after rst_n rose", gap));
    cfg_gap_max = gap_max;
  endtask

  task automatic core_reset(int length);
    port_lock();
    rst_n_next = 0;
    wait_cycles(length);
    rst_n_next = 1;
    next_cycle();
    port_unlock();
  endtask

  task automatic sens_reset();
    sensor_reset_seen = 1;
    sens_rst_n = 1'b0;
    #(SENS_RESET_NS);
    sens_rst_n = 1'b1;
  endtask

  // JOB RUNNER
  logic [31:0] file_counts [8];
  logic [543:0] file_lines [MAX_LINES];
  logic [37:0] file_regs [MAX_REGS];
  logic [37:0] file_checks [MAX_REGS];
  int n_lines;
  int n_regs;
  int n_checks;
  longint job_started;
  bit measure_blocks;
  bit skip_sensor_checks;                 // the sensor registers belong to another thread
  real cycles_per_block;

  function automatic int count_entries(int value, int limit, string what, string dir);
    if (value < 0 || value > limit) begin
      fail($sformatf("%s/%s: %0d entries, above the bench's %0d", dir, what, value, limit));
      return 0;
    end
    return value;
  endfunction

  task automatic load_job(string dir);
    job_name = dir;
    $readmemh({dir, "/counts.hex"}, file_counts);
    n_lines = count_entries(file_counts[0], MAX_LINES, "lines.hex", dir);
    n_regs = count_entries(file_counts[1], MAX_REGS, "regs.hex", dir);
    n_wr = count_entries(file_counts[2], MAX_WR, "wr.hex", dir);
    n_node = count_entries(file_counts[3], MAX_NODE, "node.hex", dir);
    n_checks = count_entries(file_counts[4], MAX_REGS, "check.hex", dir);
    $readmemh({dir, "/lines.hex"}, file_lines);
    $readmemh({dir, "/regs.hex"}, file_regs);
    $readmemh({dir, "/wr.hex"}, exp_wr);
    $readmemh({dir, "/node.hex"}, exp_node);
    $readmemh({dir, "/check.hex"}, file_checks);

    // The image is reloaded for every job, so a restarted job sees memory as it was.
    l1_image.delete();
    for (int i = 0; i < n_lines; i++)
      l1_image[file_lines[i][543:512]] = file_lines[i][511:0];
  endtask

  // A restart after a core reset leaves OVERFLOW_NEXT as the unit kept it.
  task automatic start_job(bit keep_overflow_next = 0);
    for (int i = 0; i < n_regs; i++)
      if (!(keep_overflow_next && file_regs[i][37:32] == OVERFLOW_NEXT))
        reg_program(file_regs[i][37:32], file_regs[i][31:0]);

    job_block_base = shadow[BLOCK_BASE];
    job_position_base = shadow[POSITION_BASE];
    job_block_count = longint'(shadow[BLOCK_COUNT][23:0]);
    job_overflow_base = shadow[OVERFLOW_BASE];
    wr_index = 0;
    node_index = 0;
    job_active = 1;

    plan_writes();
    block_done = new[measure_blocks ? job_block_count : 0];

    job_reads = 0;
    job_read_mask = '0;
    port_cycles = 0;
    no_request_cycles = 0;
    held_return_cycles = 0;
    own_slots_done = 0;
    vbuf_block.delete();
    vbuf_blocks = 0;
    l1_peak = l1_outstanding;
    l1_over = 0;
    reg_write(CTRL, 32'h1);
    job_started = cycle;
    write_phase = cycle;
  endtask

  task automatic run_empty_job();
    n_wr = 0;
    n_node = 0;
    n_checks = 0;
    n_regs = 0;
    job_name = "an empty job";
    l1_image.delete();
    reg_program(BLOCK_COUNT, 32'h0);
    start_job();
    wait_idle(200);
    job_active = 0;
    if (wr_index != 0 || node_index != 0 || job_reads != 0)
      fail("the empty job moved data");
  endtask

  task automatic wait_idle(longint limit);
    bit [31:0] status;
    bit first;
    first = 1;
    do begin
      reg_read(STATUS, status);
      if (first && !status[0] && job_block_count > 0)
        fail("BUSY is 0 just after START");
      first = 0;
      if (cycle - job_started > limit) begin
        fail($sformatf("BUSY still 1 after %0d cycles in %s", limit, job_name));
        finish_run();
      end
    end while (status[0]);
  endtask

  task automatic finish_job();
    bit [31:0] value;
    longint limit;
    limit = 20000 + 400 * job_block_count + 4 * l1_latency;
    wait_idle(limit);
    job_active = 0;

    for (int entry = 0; entry < n_wr; entry++)
      if (!wr_written[entry]) begin
        fail($sformatf("write port: line %08h of %s was never written", exp_wr[entry][543:512], job_name));
        break;
      end
    if (node_index < n_node)
      fail($sformatf("node port: %0d of %0d lines in %s; the first missing is at %08h",
                     node_index, n_node, job_name, exp_node[node_index][543:512]));
    if (job_reads != READS_PER_BLOCK * job_block_count)
      fail($sformatf("%0d read requests for %0d blocks in %s", job_reads, job_block_count, job_name));

    for (int i = 0; i < n_checks; i++) begin
      if (skip_sensor_checks && (file_checks[i][37:32] == SENSOR_CTRL || file_checks[i][37:32] == SENSOR_CODE))
        continue;
      reg_read(file_checks[i][37:32], value);
      if (value != file_checks[i][31:0])
        fail($sformatf("%s: register %02h reads %08h, expected %08h", job_name, file_checks[i][37:32], value,
                       file_checks[i][31:0]));
    end

    if (measure_blocks && rate_figure != "")
      measure_share_rate(rate_figure);
    else if (measure_blocks)
      measure_rate();
  endtask

  task automatic run_job(string dir);
    load_job(dir);
    start_job();
    finish_job();
  endtask

  function automatic int job_count(string name);
    logic [31:0] count [1];
    $readmemh({"tests/cases/", name, "/jobs.hex"}, count);
    return int'(count[0]);
  endfunction

  function automatic string job_dir(string name, int job);
    return $sformatf("tests/cases/%s/job%0d", name, job);
  endfunction

  task automatic run_case(string name);
    int jobs;
    jobs = job_count(name);
    if (jobs < 1)
      fail($sformatf("tests/cases/%s holds no job", name));
    for (int job = 0; job < jobs; job++)
      run_job(job_dir(name, job));
  endtask

  // THROUGHPUT
  // The figure is taken between an early block, once the first round trip of
  // requests has returned, and the last block. Both ends lie on the same phase
  // of the eight-block pattern, so the interval holds the stated share of splits.
  task automatic measure_rate();
    longint first;
    longint last;
    last = job_block_count - 1;
    first = 8 * (job_block_count / 32) - 1;
    if (first < 7 || last - first < 64) begin
      fail($sformatf("%s holds %0d blocks, too few for the throughput figure", job_name, job_block_count));
      return;
    end
    cycles_per_block = real'(block_done[last] - block_done[first]) / real'(last - first);
    $display("FIGURE cycles_per_block %0.2f", cycles_per_block);
    $display("blocks %0d to %0d completed at cycles %0d and %0d", first, last, block_done[first], block_done[last]);
    $display("over %0d cycles of the job: %0d without a read request, %0d with a return held by rd_rsp_ready",
             port_cycles, no_request_cycles, held_return_cycles);
    if (cycles_per_block > 5.0)
      fail($sformatf("%0.2f cycles per block, above 5.00", cycles_per_block));
  endtask

  // The rate of a specified workload is taken between the blocks at a quarter
  // and seven eighths of the job. Under a periodic wr_ready the interval is cut
  // to whole periods and the blocks completed inside it are counted, because
  // completions bunch into the cycles in which the port is ready.
  string rate_figure;
  real rate_limit = 5.0;                  // cycles a block that the figure may reach

  task automatic measure_share_rate(string figure);
    longint first;
    longint last;
    longint start;
    longint stop;
    longint blocks;
    real rate;
    first = job_block_count / 4;
    last = 7 * job_block_count / 8;
    start = block_done[first];
    stop = block_done[last];
    blocks = last - first;
    if (write_period > 0) begin
      start -= (start - write_phase) % write_period;
      stop = start + write_period * ((stop - start) / write_period);
      blocks = 0;
      foreach (block_done[block])
        if (block_done[block] >= start && block_done[block] < stop)
          blocks++;
    end
    if (blocks < 64) begin
      fail($sformatf("%s: %0d blocks between cycles %0d and %0d, too few for a rate", job_name, blocks, start, stop));
      return;
    end
    rate = real'(stop - start) / real'(blocks);
    $display("FIGURE %s %0.2f", figure, rate);
    $display("%s: %0.4f cycles a block, limit %0.2f", figure, rate, rate_limit);
    $display("%0d blocks in cycles %0d to %0d; over %0d cycles of the job: %0d without a read request, %0d with a return held by rd_rsp_ready",
             blocks, start, stop, port_cycles, no_request_cycles, held_return_cycles);
    if (rate > rate_limit)
      fail($sformatf("%s: %0.2f cycles per block, above %0.2f", figure, rate, rate_limit));
  endtask

  // SENSOR
  // The sensor model's code counts the conversions it has completed since
  // power-up. Without a reset in between, each new code is the last one plus
  // 1. A reset can drop a finished conversion or repeat one, so the code then
  // only has to be newer.
  real sensor_ns;                         // one measurement, request to pending clear
  int sensor_last_code = -1;

  task automatic sensor_wait(real limit_ns, string what);
    bit [31:0] value;
    real start;
    int step;
    start = $realtime;
    do begin
      reg_read(SENSOR_CTRL, value);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: the measurement is still pending after %0.0f ns", what, limit_ns));
        return;
      end
    end while (value[0]);
    reg_read(SENSOR_CODE, value);
    if (!value[31] || value[30:10] != 0)
      fail($sformatf("%s: SENSOR_CODE reads %08h after the measurement", what, value));

    // Code value
    step = (int'(value[9:0]) - sensor_last_code + 1024) % 1024;
    if (sensor_reset_seen ? (step == 0 || step > 512) : step != 1)
      fail($sformatf("%s: SENSOR_CODE holds code %0d after code %0d%s", what, value[9:0], sensor_last_code,
                     sensor_reset_seen ? " and a reset" : ""));
    sensor_last_code = int'(value[9:0]);
    sensor_reset_seen = 0;
  endtask

  task automatic sensor_calibrate();
    real start;
    bit [31:0] value;
    reg_write(SENSOR_CTRL, 32'h1);
    start = $realtime;
    reg_read(SENSOR_CTRL, value);
    if (!value[0])
      fail("SENSOR_CTRL does not read as pending after the request");
    sensor_wait(100000.0, "first measurement");
    sensor_ns = $realtime - start;
    $display("measurement takes %0.0f ns", sensor_ns);
  endtask

  // RUNS
  task automatic run_workload();
    watchdog_cycles = 200000;
    all_ready(300);
    measure_blocks = 1;
    run_case("workload");

    // One block in four split
    all_ready(40);
    rate_figure = "cycles_per_block_split4";
    run_job(job_dir("rate", 0));

    // One block in eight split with coarsened halves. The plan's target of
    // 5.00 is missed and checked in the rate run; here the case is held to the
    // 5.30 that the plan gives for this RTL, so that a slower split decision
    // fails the workload run.
    all_ready(600);
    rate_figure = "cycles_per_block_split8";
    rate_limit = 5.30;
    run_job(job_dir("rate", 1));
    rate_limit = 5.0;
    rate_figure = "";
    measure_blocks = 0;
  endtask

  task automatic run_plain(string name, int latency);
    watchdog_cycles = 300000;
    all_ready(latency);
    run_case(name);
  endtask

  bit node_stalls;

  task automatic run_ready();
    watchdog_cycles = 600000;
    random_ready(40, 30, 40, 60, 1, 17);
    run_case("small");
    core_reset(CORE_RESET_CYCLES);
    random_ready(70, 50, 60, 70, 0, 45);
    run_case("small");
    core_reset(CORE_RESET_CYCLES);
    random_ready(55, 45, 35, 50, 1, 90);
    run_case("random");

    // Node port stalls of 1,000 cycles fill the open-node table with closed
    // nodes, so leaf boxes, split blocks among them, wait for a free entry.
    core_reset(CORE_RESET_CYCLES);
    random_ready(80, 70, 100, 80, 0, 30);
    node_stalls = 1;
    fork
      begin
        run_case("nodes");
        node_stalls = 0;
      end
      while (node_stalls) begin
        ready_pct[2] = 0;
        wait_cycles(1000);
        ready_pct[2] = 100;
        wait_cycles(300);
      end
    join

    // Read window behind a slow L1 that offers returns in two cycles of every 32
    for (int latency = 700; latency <= 1000; latency += 300) begin
      all_ready(latency);
      offer_period = 32;
      offer_on = 2;
      run_case("window");
      $display("L1 latency %0d: at most %0d read lines in flight", latency, l1_peak);
    end
    periodic_off();
  endtask

  // Core reset in mid-job. The L1 accepts a request in one chosen cycle of the
  // synchroniser delay (j = 0 to 2) or in every cycle (j = 3), and the job is
  // then restarted from the same image and registers and checked in full.
  task automatic run_reset_core(string name);
    string edges;
    longint first_held;
    int span;
    watchdog_cycles = 400000;
    for (int j = 0; j < 4; j++) begin
      random_ready(60, 50, 50, 70, j[0], 40 + 20 * j);
      if (j >= 2)
        reg_write(SENSOR_CTRL, 32'h1);
      load_job(job_dir(name, 0));
      start_job();
      first_held = $urandom_range(READS_PER_BLOCK * job_block_count - 2, 3);
      while (job_reads < first_held && cycle - job_started < 20000)
        next_cycle();

      // Hold a read request at the port
      req_force = 0;
      wait_cycles($urandom_range(200, 0));
      while (!s_rd_req_valid) begin
        next_cycle();
        if (cycle - job_started > 20000) begin
          fail("no read request is waiting at the port before the reset");
          break;
        end
      end

      port_lock();
      l1_accepts.delete();
      l1_discarded = 0;
      rst_n_next = 0;
      for (int step = 0; step < CORE_RESET_CYCLES; step++) begin
        req_force = (j == 3 || step == j) ? 1 : 0;
        next_cycle();
      end
      rst_n_next = 1;
      req_force = -1;
      next_cycle();
      edges = "";
      foreach (l1_accepts[i])
        if (l1_accepts[i] > rst_fall_cycle)
          edges = {edges, $sformatf(" %0d", l1_accepts[i] - rst_fall_cycle)};
      $display("reset %0d: requests accepted at edges%s after rst_n fell, %0d returns discarded", j, edges, l1_discarded);
      port_unlock();
      job_active = 0;

      first_access(j % 3);
      reg_expect(BLOCKS_DONE, 32'h0, "after reset");
      reg_expect(SENSOR_CTRL, 32'h0, "after reset");
      reg_expect(SENSOR_CODE, 32'h0, "after reset");
      reg_expect(BLOCK_BASE, 32'h0, "after reset");
      for (int addr = BLOCK_BASE; addr <= PRECISION; addr++)
        shadow[addr] = 0;

      if (j >= 2)
        reg_write(SENSOR_CTRL, 32'h1);
      run_job(job_dir(name, 0));
      if (j >= 2)
        sensor_wait(100000.0, "measurement after a core reset");
    end

    // Core reset alone at its minimum length, started in each sens_clk cycle
    // of a measurement. The request is dropped, and the next one completes
    // once the sensor side has returned to idle.
    all_ready(20);
    sensor_calibrate();
    span = int'(sensor_ns / 10.0) + 10;
    for (int k = 0; k < span; k++) begin
      reg_write(SENSOR_CTRL, 32'h1);
      repeat (k) @(posedge sens_clk);
      @(posedge sens_clk);
      #1.0;
      core_reset(CORE_RESET_CYCLES);
      first_access(k % 3);
      reg_expect(SENSOR_CTRL, 32'h0, $sformatf("core reset %0d sens_clk cycles into a measurement", k));
      reg_expect(SENSOR_CODE, 32'h0, $sformatf("core reset %0d sens_clk cycles into a measurement", k));
      reg_write(SENSOR_CTRL, 32'h1);
      sensor_wait(4.0 * sensor_ns + 2000.0, $sformatf("measurement after a core reset %0d sens_clk cycles into the last", k));
    end

    run_recovery("recovery");
  endtask

  // Core reset once 6 to 15 blocks have written their own slots, then the
  // restart that software makes: every job register written again except
  // OVERFLOW_NEXT, which the unit keeps through the reset. Every block splits,
  // so each one that was not written before the reset takes a new slot.
  task automatic run_recovery(string name);
    bit [31:0] value;
    longint highest;
    longint unlinked;
    misses = 0;
    for (int point = 6; point <= 15; point++) begin
      all_ready(5);
      load_job(job_dir(name, 0));
      slot_block.delete();
      memory_writes = 1;
      start_job();
      saved_next = longint'(shadow[OVERFLOW_NEXT][15:0]);
      while (own_slots_done < point && cycle - job_started < 20000)
        next_cycle();
      core_reset(CORE_RESET_CYCLES);
      job_active = 0;

      // OVERFLOW_NEXT kept
      highest = saved_next - 1;
      foreach (slot_block[slot])
        if (slot > highest)
          highest = slot;
      reg_read(OVERFLOW_NEXT, value);
      if (value <= highest || value > saved_next + job_block_count)
        miss($sformatf("OVERFLOW_NEXT reads %0d after a core reset %0d blocks into the job, with slots up to %0d linked",
                       value, point, highest));

      // Restart
      unlinked = 0;
      for (longint block = 0; block < job_block_count; block++)
        if (!l1_image[job_block_base + 32'(2 * block)][181])
          unlinked++;
      restart_lines.delete();
      recovery_pass = 1;
      start_job(1);
      finish_recovery(longint'(value) + unlinked);
      recovery_pass = 0;
      memory_writes = 0;
      $display("reset after %0d own slots: OVERFLOW_NEXT read %0d, %0d blocks restarted without a link", point, value,
               unlinked);
    end
    misses_total("recovery after a core reset");
  endtask

  task automatic finish_recovery(longint expected_next);
    bit [31:0] value;
    bit [31:0] addr;
    bit [31:0] original;
    bit [31:0] moved;
    bit [511:0] expected;
    bit [511:0] link_field;
    longint slot;
    wait_idle(20000 + 400 * job_block_count);
    job_active = 0;
    if (node_index < n_node)
      miss($sformatf("node port: %0d of %0d lines after the restart", node_index, n_node));
    if (job_reads != READS_PER_BLOCK * job_block_count)
      miss($sformatf("%0d read requests for %0d blocks after the restart", job_reads, job_block_count));

    // Own slots as the model wrote them but for LINK, and each linked slot
    // holding that block's second half
    link_field = 512'(16'hFFFF) << 165;
    for (longint block = 0; block < job_block_count; block++) begin
      addr = job_block_base + 32'(2 * block);
      expected = exp_wr[wr_entry[addr]][511:0];
      slot = longint'(l1_image[addr][180:165]);
      original = job_overflow_base + 32'(2 * expected[180:165]);
      moved = job_overflow_base + 32'(2 * slot);
      if (!restart_lines.exists(addr))
        miss($sformatf("block %0d: own slot not written after the restart", block));
      else if (((l1_image[addr] ^ expected) & ~link_field) != 0)
        miss($sformatf("block %0d: own slot line 0 differs from the model's beyond LINK", block));
      else if (wr_entry.exists(addr + 1) && l1_image[addr + 1] != exp_wr[wr_entry[addr + 1]][511:0])
        miss($sformatf("block %0d: own slot line 1 differs from the model's", block));
      else if (expected[182])
        for (int line = 0; line < 2; line++)
          if (wr_entry.exists(original + line) && (!l1_image.exists(moved + line) ||
              l1_image[moved + line] != exp_wr[wr_entry[original + line]][511:0])) begin
            miss($sformatf("block %0d links overflow slot %0d, whose line %0d does not hold the block's second half",
                           block, slot, line));
            break;
          end
    end

    // Registers as the model has them, except OVERFLOW_NEXT
    for (int i = 0; i < n_checks; i++) begin
      if (file_checks[i][37:32] == OVERFLOW_NEXT)
        continue;
      reg_read(file_checks[i][37:32], value);
      if (value != file_checks[i][31:0])
        miss($sformatf("after the restart: register %02h reads %08h, expected %08h", file_checks[i][37:32], value,
                       file_checks[i][31:0]));
    end
    reg_read(OVERFLOW_NEXT, value);
    if (value != expected_next)
      miss($sformatf("OVERFLOW_NEXT reads %0d at the end of the restarted job, expected %0d", value, expected_next));
  endtask

  // Sensor-domain reset at its minimum length, started in each sens_clk cycle
  // of a measurement while jobs keep running on the core.
  bit traffic_stop;

  task automatic core_traffic(string name);
    while (!traffic_stop) begin
      registers_to_reset();
      run_case(name);
    end
  endtask

  task automatic run_reset_sens();
    int span;
    watchdog_cycles = 1500000;
    random_ready(70, 60, 60, 80, 0, 25);
    sensor_calibrate();
    span = int'(sensor_ns / 10.0) + 10;
    $display("sensor reset swept over %0d sens_clk cycles", span);
    skip_sensor_checks = 1;
    traffic_stop = 0;
    fork
      core_traffic("small");
      begin
        for (int k = 0; k < span; k++) begin
          reg_write(SENSOR_CTRL, 32'h1);
          repeat (k) @(posedge sens_clk);
          @(posedge sens_clk);
          #1.0;
          sens_reset();
          sensor_wait(4.0 * sensor_ns + 2000.0, $sformatf("sensor reset %0d cycles into a measurement", k));
        end
        reg_write(SENSOR_CTRL, 32'h1);
        sensor_wait(4.0 * sensor_ns + 2000.0, "measurement after the sensor resets");
        traffic_stop = 1;
      end
    join
    skip_sensor_checks = 0;

    all_ready(20);
    misses = 0;
    sensor_after_core_reset(0);
    sensor_after_core_reset(8);
    misses_total("measurement after a core reset");
  endtask

  // A core reset at its minimum length as a conversion is ending, swept over
  // seven sens_clk periods in 40 points, and a new request a set number of
  // cycles after rst_n rises. A conversion takes 20 sens_clk cycles, so a code
  // that arrives sooner after its request belongs to the old one.
  task automatic sensor_after_core_reset(int gap);
    real start;
    real requested;
    real elapsed;
    int stale;
    stale = 0;
    for (int point = 0; point < 40; point++) begin
      start = $realtime;
      reg_write(SENSOR_CTRL, 32'h1);
      #(start + sensor_ns - 50.0 + 1.75 * point - $realtime);
      next_cycle();
      core_reset(CORE_RESET_CYCLES);
      wait_cycles(gap);
      requested = $realtime;
      reg_write(SENSOR_CTRL, 32'h1);
      sensor_wait(4.0 * sensor_ns + 2000.0, $sformatf("request %0d cycles after a core reset, point %0d", gap, point));
      elapsed = $realtime - requested;
      if (elapsed < CONVERSION_NS) begin
        stale++;
        miss($sformatf("SENSOR_CODE arrived %0.1f ns after a request %0d cycles after a core reset (point %0d), sooner than a conversion",
                       elapsed, gap, point));
      end
    end
    $display("request %0d cycles after a core reset: %0d of 40 points took the code of a request before the reset", gap,
             stale);
  endtask

  // Both resets together at their minimum lengths, started in each sens_clk
  // cycle of a measurement with a job in flight, then a job and a measurement.
  task automatic run_reset_both(string name);
    int span;
    int offset;
    watchdog_cycles = 2000000;
    random_ready(60, 50, 50, 70, 1, 30);
    sensor_calibrate();
    span = int'(sensor_ns / 10.0) + 10;
    for (int k = 0; k < span; k++) begin
      load_job(job_dir(name, 0));
      start_job();
      reg_write(SENSOR_CTRL, 32'h1);
      repeat (k) @(posedge sens_clk);
      @(posedge sens_clk);
      next_cycle();

      port_lock();
      rst_n_next = 0;
      @(posedge clk);
      #(MODEL_NS);
      fork
        sens_reset();
      join_none
      #(DRIVE_NS - MODEL_NS);
      wait_cycles(CORE_RESET_CYCLES - 1);
      rst_n_next = 1;
      next_cycle();
      port_unlock();
      job_active = 0;

      first_access(k % 2);
      reg_expect(SENSOR_CTRL, 32'h0, "after both resets");
      for (int addr = BLOCK_BASE; addr <= PRECISION; addr++)
        shadow[addr] = 0;
      offset = k;
      fork
        run_case(name);
        begin
          wait_cycles($urandom_range(40, 0));
          reg_write(SENSOR_CTRL, 32'h1);
          sensor_wait(4.0 * sensor_ns + 2000.0, $sformatf("measurement after both resets at sens_clk cycle %0d", offset));
        end
      join
    end
  endtask

  // Rate of the specified split shares, the read window with every block
  // coarsened, and the rate under write back-pressure.
  task automatic run_rate();
    watchdog_cycles = 200000;
    measure_blocks = 1;

    // One block in eight split, with coarsened halves
    all_ready(600);
    rate_figure = "cycles_per_block_split8";
    run_job(job_dir("rate", 1));

    // Every block coarsened and written whole
    all_ready(10);
    measure_blocks = 0;
    vbuf_watch = 1;
    vbuf_faults = 0;
    run_job(job_dir("rate", 2));
    vbuf_watch = 0;
    $display("%0d cycles with a return held while fewer than %0d blocks held vertex-buffer slots", vbuf_faults,
             VBUF_SLOTS);

    // wr_ready 40 cycles on and 40 off
    all_ready(40);
    measure_blocks = 1;
    write_period = 80;
    write_on = 40;
    rate_figure = "cycles_per_block_write_gaps";
    run_job(job_dir("rate", 3));

    // One wr_ready stall in a steady run
    all_ready(40);
    measure_blocks = 0;
    rate_figure = "";
    load_job(job_dir("rate", 3));
    start_job();
    fork
      finish_job();
      write_stall(200);
    join
  endtask

  // A stall of the write port in a steady run. At two lines in five cycles a
  // stall of 200 cycles leaves more than STALL_DRAIN lines parked, and parked
  // lines leave at one a cycle once wr_ready is 1.
  localparam int STALL_DRAIN = 32;

  task automatic write_stall(int length);
    int gap;
    int held;
    int taken;
    string counts;
    while (own_slots_done < job_block_count / 3 && cycle - job_started < 20000)
      next_cycle();
    wr_force = 0;
    wait_cycles(length);
    wr_force = 1;
    next_cycle();

    // Edges from the first with wr_ready at 1
    gap = -1;
    held = 0;
    taken = 0;
    counts = "";
    for (int i = 0; i < length; i++) begin
      next_cycle();
      if (s_wr_valid && s_wr_ready)
        taken++;
      else if (gap < 0)
        gap = i;
      if (s_rd_rsp_valid && !s_rd_rsp_ready)
        held++;
      if (i % 50 == 49) begin
        counts = {counts, $sformatf(" %0d", taken)};
        taken = 0;
      end
    end
    wr_force = -1;
    $display("after a %0d-cycle wr_ready stall: lines in each 50 cycles%s, first cycle without a line %0d, %0d cycles with a return held",
             length, counts, gap, held);
    if (gap >= 0 && gap < STALL_DRAIN)
      fail($sformatf("no line written in cycle %0d after a %0d-cycle wr_ready stall, with lines still parked", gap,
                     length));
    if (held > STALL_DRAIN)
      fail($sformatf("rd_rsp_ready is 0 with a return offered in %0d of the %0d cycles after a wr_ready stall", held,
                     length));
  endtask

  task automatic regs_map();
    bit [31:0] written [64];

    // Reset values, including unmapped addresses. OVERFLOW_NEXT has none.
    for (int addr = 0; addr < 64; addr++)
      if (addr != OVERFLOW_NEXT)
        reg_expect(6'(addr), reset_value(6'(addr)), "reset value");

    // Read and write
    for (int addr = BLOCK_BASE; addr <= PRECISION; addr++) begin
      written[addr] = $urandom;
      reg_write(6'(addr), written[addr]);
      reg_expect(6'(addr), written[addr] & reg_mask(6'(addr)), "read back");
      reg_write(6'(addr), 32'hFFFF_FFFF);
      reg_expect(6'(addr), reg_mask(6'(addr)), "unnamed bits");
      reg_write(6'(addr), written[addr]);
    end

    // Writes to read-only and unmapped addresses are ignored
    for (int addr = BLOCKS_DONE; addr < 64; addr++)
      if (addr != SENSOR_CTRL) begin
        reg_write(6'(addr), $urandom);
        reg_expect(6'(addr), reset_value(6'(addr)), "write to a read-only or unmapped address");
      end
    for (int addr = BLOCK_BASE; addr <= PRECISION; addr++)
      reg_expect(6'(addr), written[addr] & reg_mask(6'(addr)), "after writes elsewhere");
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_expect(STATUS, 32'h0, "STATUS after writing ones");
    reg_write(CTRL, 32'hFFFF_FFFE);
    wait_cycles(20);
    reg_expect(CTRL, 32'h0, "CTRL written without START");
    if (l1_accepts.size() != 0)
      fail("read requests without a job");

    // Reset with the bus running, then the reset values again and OVERFLOW_NEXT as written
    core_reset(40);
    for (int addr = 0; addr < 64; addr++)
      if (addr == OVERFLOW_NEXT)
        reg_expect(6'(addr), written[addr] & reg_mask(6'(addr)), "OVERFLOW_NEXT after a core reset");
      else
        reg_expect(6'(addr), reset_value(6'(addr)), "reset value after a core reset");
  endtask

  // STATUS bits are cleared one at a time, only where the next job of the
  // case clears them itself, so that its expected values still hold.
  function automatic bit clears_status(string dir);
    logic [31:0] counts [8];
    logic [37:0] writes [MAX_REGS];
    $readmemh({dir, "/counts.hex"}, counts);
    $readmemh({dir, "/regs.hex"}, writes);
    for (int i = 0; i < counts[1] && i < MAX_REGS; i++)
      if (writes[i] == {STATUS, 32'h1E})
        return 1;
    return 0;
  endfunction

  task automatic status_clear(inout bit [4:1] cleared);
    bit [31:0] status;
    reg_read(STATUS, status);
    reg_write(STATUS, 32'h1);
    reg_expect(STATUS, status, "STATUS after writing 1 to BUSY");
    for (int bit_index = 1; bit_index <= 4; bit_index++)
      if (status[bit_index]) begin
        status[bit_index] = 1'b0;
        cleared[bit_index] = 1'b1;
        reg_write(STATUS, 32'h1 << bit_index);
        reg_expect(STATUS, status, $sformatf("STATUS after clearing bit %0d", bit_index));
      end
  endtask

  task automatic regs_jobs();
    bit [31:0] value;
    bit [31:0] held [64];
    bit [4:1] cleared;
    string names [2];
    int jobs;

    // Empty job
    registers_to_reset();
    reg_program(BLOCK_BASE, 32'h0000_1000);
    run_empty_job();

    // Writes during a job, START while busy, W1C and counter clear, on two cases
    names[0] = "overflow";
    names[1] = "nodes";
    cleared = '0;
    foreach (names[n]) begin
      core_reset(CORE_RESET_CYCLES);
      for (int addr = 0; addr < 64; addr++)
        shadow[addr] = 0;
      all_ready(400);
      load_job(job_dir(names[n], 0));
      start_job();
      held = shadow;
      for (int addr = BLOCK_BASE; addr <= PRECISION; addr++)
        reg_write(6'(addr), $urandom);
      reg_write(CTRL, 32'h1);
      reg_read(STATUS, value);
      if (!value[0])
        fail("the job ended before the writes during BUSY were done");
      finish_job();
      for (int addr = BLOCK_BASE; addr <= PRECISION; addr++)
        if (addr != OVERFLOW_NEXT)
          reg_expect(6'(addr), held[addr] & reg_mask(6'(addr)), "after writes during the job");
      wait_cycles(300);
      if (wr_index != n_wr || node_index != n_node || job_reads != READS_PER_BLOCK * job_block_count)
        fail("a START written while BUSY was 1 started another job");
      reg_expect(CTRL, 32'h0, "after a START written while BUSY was 1");
      jobs = job_count(names[n]);
      for (int job = 0; job < jobs; job++) begin
        if (job > 0)
          run_job(job_dir(names[n], job));
        if (job == jobs - 1 || clears_status(job_dir(names[n], job + 1)))
          status_clear(cleared);
      end

      run_empty_job();
      for (int addr = BLOCKS_DONE; addr <= NODES_DROPPED; addr++)
        reg_expect(6'(addr), 32'h0, "counter after an empty job");
    end
    for (int bit_index = 1; bit_index <= 4; bit_index++)
      if (!cleared[bit_index])
        fail($sformatf("STATUS bit %0d was never set by the overflow and nodes cases, so its clear is untested", bit_index));
  endtask

  task automatic regs_sensor();
    reg_expect(SENSOR_CODE, 32'h0, "SENSOR_CODE before any measurement");
    reg_write(SENSOR_CTRL, 32'h0);
    reg_expect(SENSOR_CTRL, 32'h0, "SENSOR_CTRL after writing 0");
    sensor_calibrate();
    reg_write(SENSOR_CTRL, 32'h1);
    reg_expect(SENSOR_CTRL, 32'h1, "pending measurement");
    reg_write(SENSOR_CTRL, 32'h1);
    sensor_wait(4.0 * sensor_ns + 2000.0, "measurement with a second request while pending");
    #(2.0 * sensor_ns + 200.0);
    next_cycle();
    reg_expect(SENSOR_CTRL, 32'h0, "a request written while pending was not ignored");
    reg_expect(SENSOR_CODE, 32'h8000_0000 | 32'(sensor_last_code), "a request written while pending was not ignored");
    reg_write(SENSOR_CTRL, 32'h1);
    sensor_wait(4.0 * sensor_ns + 2000.0, "third measurement");
  endtask

  task automatic run_regs();
    watchdog_cycles = 400000;
    all_ready(20);
    regs_map();
    regs_sensor();
    regs_jobs();
  endtask

  // START
  initial begin
    req_force = -1;
    wr_force = -1;
    write_period = 0;
    write_on = 0;
    write_phase = 0;
    offer_period = 0;
    offer_on = 0;
    l1_peak = 0;
    l1_over = 0;
    own_slots_done = 0;
    vbuf_blocks = 0;
    vbuf_watch = 0;
    vbuf_faults = 0;
    memory_writes = 0;
    recovery_pass = 0;
    saved_next = 0;
    misses = 0;
    for (int port = 0; port < 4; port++) begin
      ready_pct[port] = 100;
      ready_state[port] = 0;
      ready_run[port] = 0;
    end
    ready_bursty = 0;
    garble_idle = 0;
    l1_latency = 20;
    l1_offered = 0;
    l1_outstanding = 0;
    l1_discarded = 0;
    job_reads = 0;
    job_read_mask = '0;
    job_active = 0;
    job_block_base = 0;
    job_position_base = 0;
    job_block_count = 0;
    job_overflow_base = 0;
    n_wr = 0;
    n_node = 0;
    wr_index = 0;
    node_index = 0;
    measure_blocks = 0;
    skip_sensor_checks = 0;
    cfg_gap_max = 0;
    cfg_hold_max = 0;
    ticket_next = 0;
    ticket_serving = 0;
    access_open = 0;
    req_rise_cycle = 0;
    traffic_stop = 0;
    for (int addr = 0; addr < 64; addr++)
      shadow[addr] = 0;
    job_name = "no job";

    rd_req_ready = 1'b0;
    rd_rsp_valid = 1'b0;
    rd_rsp_data = '0;
    wr_ready = 1'b0;
    node_ready = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    bus_in = random_bus();
    s_bus_in = bus_in;
    s_bus_in_before = bus_in;
    s_rd_req_valid = 0;
    s_rd_req_ready = 0;
    s_rd_rsp_valid = 0;
    s_rd_rsp_ready = 0;
    s_wr_valid = 0;
    s_wr_ready = 0;
    s_node_valid = 0;
    s_node_ready = 0;
    s_cfg_req = 0;
    s_cfg_we = 0;
    s_cfg_ack = 0;
    s_cfg_rdata = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Power-up reset of both domains
    wait_cycles(10);
    rst_n_next = 1'b1;
    #(60.0);
    sens_rst_n = 1'b1;
    next_cycle();

    case (test_name)
      "workload": run_workload();
      "random": run_plain("random", 40);
      "frames": run_plain("frames", 60);
      "strip": run_plain("strip", 35);
      "nodes": run_plain("nodes", 25);
      "overflow": run_plain("overflow", 50);
      "ready": run_ready();
      "reset_core": run_reset_core("random");
      "reset_sens": run_reset_sens();
      "reset_both": run_reset_both("small");
      "regs": run_regs();
      "rate": run_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule
