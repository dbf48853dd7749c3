// Wide-node refit: open-node table, partial nodes and node box lines.
module rfu_refit
  import rfu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 job_start,
  input  logic [23:0]          block_count,
  input  logic [ADDR_BITS-1:0] node_base,

  input  logic                 leaf_valid,
  output logic                 leaf_ready,
  input  logic [15:0]          leaf_parent,
  input  logic [2:0]           leaf_child,
  input  logic [3:0]           leaf_children,
  input  logic [191:0]         leaf_box,

  output logic                 node_valid,
  output logic [ADDR_BITS-1:0] node_addr,
  output logic [LINE_BITS-1:0] node_data,
  input  logic                 node_ready,

  output logic                 event_node_written,
  output logic                 event_node_dropped,
  output logic                 event_node_unwritten,
  output logic                 refit_done
);

  localparam int ENTRIES = 16;
  localparam int CREDITS = 4;     // node frames between the union pass and the rounding pass

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_OPEN = 2'd1;
  localparam logic [1:0] ENTRY_CLOSING = 2'd2;   // closed, partial node still to be read

  function automatic logic [3:0] lowest_entry(input logic [ENTRIES-1:0] vector);
    logic [3:0] index;
    index = 4'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (vector[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] lowest_child(input logic [7:0] children);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (children[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // ===========================================================================
  // JOB CONTROL
  // ===========================================================================

  typedef enum logic [1:0] {
    JOB_IDLE,
    JOB_RUN,
    JOB_FLUSH,
    JOB_DRAIN
  } job_state_t;

  typedef enum logic [1:0] {
    LEAF_IDLE,
    LEAF_LOOKUP,
    LEAF_DECIDE
  } leaf_state_t;

  job_state_t  job_state;
  leaf_state_t leaf_state;
  logic [23:0] leaves_left;
  logic        leaves_all;       // every leaf of the job has been taken
  logic [3:0]  flush_index;
  logic        flush_step;
  logic        output_empty;
  logic        table_empty;
  logic        leaf_take;

  assign flush_step = job_state == JOB_FLUSH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_state <= JOB_IDLE;
      leaves_left <= 24'd0;
      leaves_all <= 1'b0;
      flush_index <= 4'd0;
      refit_done <= 1'b0;
    end else begin
      refit_done <= 1'b0;
      case (job_state)
        JOB_IDLE: begin
          if (job_start) begin
            job_state <= JOB_RUN;
            leaves_left <= block_count;
            leaves_all <= block_count == 24'd0;
          end
        end
        JOB_RUN: begin
          if (leaf_take) begin
            leaves_left <= leaves_left - 24'd1;
            leaves_all <= leaves_left == 24'd1;
          end
          if (leaves_all && (leaf_state == LEAF_IDLE)) begin
            job_state <= JOB_FLUSH;
            flush_index <= 4'd0;
          end
        end
        JOB_FLUSH: begin
          flush_index <= flush_index + 4'd1;
          if (flush_index == 4'(ENTRIES - 1)) begin
            job_state <= JOB_DRAIN;
          end
        end
        default: begin
          if (table_empty && output_empty) begin
            refit_done <= 1'b1;
            job_state <= JOB_IDLE;
          end
        end
      endcase
    end
  end

  // ===========================================================================
  // LEAF INTAKE AND LOOKUP
  // ===========================================================================

  logic [1:0]         entry_state [ENTRIES];
  logic [15:0]        entry_parent [ENTRIES];
  logic [7:0]         entry_mask [ENTRIES];
  logic [3:0]         entry_received [ENTRIES];
  logic [3:0]         entry_children [ENTRIES];
  logic [3:0]         open_order [ENTRIES];   // open entries, oldest first
  logic [4:0]         open_count;

  // The leaf stays on the stream until its write, so only its node fields
  // are copied for the lookup and the box goes from the stream to the banks.
  logic               leaf_capture;
  logic [15:0]        leaf_parent_q;
  logic [2:0]         leaf_child_q;
  logic [3:0]         leaf_children_q;
  logic [ENTRIES-1:0] hit_vector;
  logic [ENTRIES-1:0] free_vector;
  logic [ENTRIES-1:0] open_vector;
  logic [ENTRIES-1:0] busy_vector;

  assign leaf_capture = (job_state == JOB_RUN) && (leaf_state == LEAF_IDLE) && leaf_valid && !leaves_all;

  always_ff @(posedge clk) begin
    if (leaf_capture) begin
      leaf_parent_q <= leaf_parent;
      leaf_child_q <= leaf_child;
      leaf_children_q <= leaf_children;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_match
    assign open_vector[i] = entry_state[i] == ENTRY_OPEN;
    assign free_vector[i] = entry_state[i] == ENTRY_FREE;
    assign busy_vector[i] = entry_state[i] != ENTRY_FREE;
    assign hit_vector[i] = open_vector[i] && (entry_parent[i] == leaf_parent_q);
  end

  assign table_empty = !(|busy_vector);

  logic       hit_q;
  logic [3:0] hit_index_q;
  logic [3:0] hit_received_q;
  logic       free_q;
  logic [3:0] free_index_q;
  logic       node_close;       // the leaf closes its node

  // Open nodes have distinct parents, so at most one entry matches and its
  // fields are gathered by OR rather than by a priority select. Whether the
  // leaf closes its node is found for every entry beside the parent compare.
  logic [3:0]         hit_index;
  logic [3:0]         hit_received;
  logic [ENTRIES-1:0] close_vector;
  logic               close_new;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_close
    assign close_vector[i] = {1'b0, entry_received[i]} + 5'd1 >= {1'b0, leaf_children_q};
  end

  assign close_new = leaf_children_q <= 4'd1;

  always_comb begin
    hit_index = 4'd0;
    hit_received = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_index = hit_index | (hit_vector[i] ? 4'(i) : 4'd0);
      hit_received = hit_received | (hit_vector[i] ? entry_received[i] : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (leaf_state == LEAF_LOOKUP) begin
      hit_q <= |hit_vector;
      hit_index_q <= hit_index;
      hit_received_q <= hit_received;
      node_close <= (|hit_vector) ? (|(hit_vector & close_vector)) : close_new;
      free_q <= |free_vector;
      free_index_q <= lowest_entry(free_vector);
    end
  end

  // DECISION
  // With no match, no free entry and fewer than 16 open nodes, some entry is
  // still waiting for its closing reads, so the lookup is repeated. The leaf
  // is taken in the cycle of its write.
  logic       leaf_write;
  logic       allocate;
  logic       drop;
  logic [3:0] target;
  logic [4:0] received_next;

  assign leaf_ready = leaf_write;
  assign leaf_take = leaf_write;
  assign allocate = leaf_write && !hit_q;
  assign drop = leaf_write && !hit_q && !free_q;
  assign target = hit_q ? hit_index_q : (free_q ? free_index_q : open_order[0]);
  assign received_next = hit_q ? {1'b0, hit_received_q} + 5'd1 : 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_state <= LEAF_IDLE;
      leaf_write <= 1'b0;
    end else begin
      leaf_write <= (leaf_state == LEAF_LOOKUP) && ((|hit_vector) || (|free_vector) || (&open_vector));
      case (leaf_state)
        LEAF_IDLE: begin
          if (leaf_capture) begin
            leaf_state <= LEAF_LOOKUP;
          end
        end
        LEAF_LOOKUP: begin
          leaf_state <= LEAF_DECIDE;
        end
        default: begin
          leaf_state <= leaf_state_t'(leaf_write ? LEAF_IDLE : LEAF_LOOKUP);
        end
      endcase
    end
  end

  // ===========================================================================
  // OPEN-NODE TABLE
  // ===========================================================================

  logic       release_entry;    // last rounding read of a closed node issued
  logic [3:0] release_index;

  for (genvar i = 0; i < ENTRIES; i++) begin : gen_entry
    logic write_here;

    assign write_here = leaf_write && (target == 4'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_state[i] <= ENTRY_FREE;
      end else if (write_here) begin
        entry_state[i] <= node_close ? ENTRY_CLOSING : ENTRY_OPEN;
      end else if (release_entry && (release_index == 4'(i))) begin
        entry_state[i] <= ENTRY_FREE;
      end else if (flush_step && (flush_index == 4'(i)) && open_vector[i]) begin
        entry_state[i] <= ENTRY_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        entry_parent[i] <= leaf_parent_q;
        entry_mask[i] <= (allocate ? 8'd0 : entry_mask[i]) | (8'd1 << leaf_child_q);
        entry_received[i] <= received_next[3:0];
        entry_children[i] <= leaf_children_q;
      end
    end
  end

  // OPENING ORDER
  // A node leaves the list when it closes or is dropped, and the entries above
  // it move down one place. A new node that does not close at once is added
  // at the end. The list is emptied by the flush at the end of a job.
  logic               order_remove;
  logic               order_append;
  logic [ENTRIES-1:0] order_match;
  logic [ENTRIES-1:0] order_shift;
  logic [ENTRIES-1:0] order_end;     // place of the new node

  assign order_remove = leaf_write && (hit_q ? node_close : !free_q);
  assign order_append = allocate && !node_close;

  for (genvar k = 0; k < ENTRIES; k++) begin : gen_order
    assign order_match[k] = hit_q ? (open_order[k] == hit_index_q) : (k == 0);
    assign order_shift[k] = order_remove && (|order_match[k:0]);
    assign order_end[k] = order_remove ? (open_count == 5'(k + 1)) : (open_count == 5'(k));

    always_ff @(posedge clk) begin
      if (order_append && order_end[k]) begin
        open_order[k] <= target;
      end else if (order_shift[k] && (k < ENTRIES - 1)) begin
        open_order[k] <= open_order[(k + 1) % ENTRIES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_step) begin
      open_count <= 5'd0;
    end else begin
      open_count <= open_count + {4'd0, order_append} - {4'd0, order_remove};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_node_dropped <= 1'b0;
      event_node_unwritten <= 1'b0;
    end else begin
      event_node_dropped <= drop;
      event_node_unwritten <= flush_step && open_vector[flush_index];
    end
  end

  // ===========================================================================
  // CLOSE QUEUE
  // ===========================================================================

  // Closed nodes in closing order. A node is read twice from the partial node
  // banks: once for the union, once for rounding against the node frame.
  logic [3:0] close_queue [ENTRIES];
  logic [4:0] close_tail;
  logic [4:0] union_ptr;        // next node for the union pass
  logic [4:0] close_head;       // next node for the rounding pass
  logic [2:0] frames_owed;      // union passes done, node frame not yet taken

  always_ff @(posedge clk) begin
    if (leaf_write && node_close) begin
      close_queue[close_tail[3:0]] <= target;
    end
  end

  // ===========================================================================
  // PARTIAL NODE READS
  // ===========================================================================

  // Leaf writes come first, then rounding reads, then union reads. Each pass
  // reads the children that the node received, one a cycle.
  logic       union_active;
  logic       union_rest;
  logic       union_first;
  logic [3:0] union_entry;
  logic [7:0] union_children;
  logic       union_load;
  logic       union_issue;
  logic [2:0] union_child;
  logic [7:0] union_children_next;
  logic       union_end;

  logic       round_active;
  logic [3:0] round_entry;
  logic [7:0] round_children;
  logic       round_load;
  logic       round_issue;
  logic [2:0] round_child;
  logic [7:0] round_children_next;

  logic       frame_ready;      // a node frame waits in the frame queue
  logic       output_space;
  logic       output_read_ok;
  logic       round_first;      // the first read of the rounding pass is still to come
  logic [3:0] union_load_entry;
  logic [3:0] head_entry;

  // The rest cycle after each union pass keeps node unions three cycles
  // apart, which the shared frame pipeline needs for its three axes.
  assign union_load = !union_active && !union_rest && (union_ptr != close_tail) && (frames_owed < 3'(CREDITS));
  assign round_load = !round_active && frame_ready && output_space;

  assign round_issue = round_active && !leaf_write && (!round_first || output_read_ok);
  assign union_issue = union_active && !leaf_write && !round_active;

  assign union_child = lowest_child(union_children);
  assign union_children_next = union_children & ~(8'd1 << union_child);
  assign union_end = union_issue && (union_children_next == 8'd0);
  assign round_child = lowest_child(round_children);
  assign round_children_next = round_children & ~(8'd1 << round_child);

  assign release_entry = round_issue && (round_children_next == 8'd0);
  assign release_index = round_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      union_active <= 1'b0;
      union_rest <= 1'b0;
      round_active <= 1'b0;
      close_tail <= 5'd0;
      union_ptr <= 5'd0;
      close_head <= 5'd0;
      frames_owed <= 3'd0;
    end else begin
      union_rest <= union_end;
      frames_owed <= frames_owed + {2'd0, union_end} - {2'd0, round_load};
      if (leaf_write && node_close) begin
        close_tail <= close_tail + 5'd1;
      end
      if (union_load) begin
        union_active <= 1'b1;
      end else if (union_end) begin
        union_active <= 1'b0;
        union_ptr <= union_ptr + 5'd1;
      end
      if (round_load) begin
        round_active <= 1'b1;
      end else if (release_entry) begin
        round_active <= 1'b0;
        close_head <= close_head + 5'd1;
      end
    end
  end

  // The entry of the next union pass is kept in a register. A node that
  // closes while the queue is empty goes into it directly. The entries at
  // the pointer and one beyond are both looked up, and the end of the pass
  // only selects between them.
  logic [4:0] union_ptr_step;
  logic [3:0] union_entry_stay;
  logic [3:0] union_entry_step;

  assign union_ptr_step = union_ptr + 5'd1;
  assign union_entry_stay = (leaf_write && node_close && (close_tail == union_ptr)) ? target : close_queue[union_ptr[3:0]];
  assign union_entry_step = (leaf_write && node_close && (close_tail == union_ptr_step)) ? target : close_queue[union_ptr_step[3:0]];

  always_ff @(posedge clk) begin
    union_load_entry <= union_end ? union_entry_step : union_entry_stay;
  end

  // The entry at the head of the close queue is kept in a register, which
  // moves on with the release of the head. A node whose frame is ready
  // closed many cycles before, so its queue entry is always written by then.
  logic [3:0] head_step;

  assign head_step = close_head[3:0] + 4'd1;

  always_ff @(posedge clk) begin
    head_entry <= release_entry ? close_queue[head_step] : close_queue[close_head[3:0]];
  end

  always_ff @(posedge clk) begin
    if (union_load) begin
      union_entry <= union_load_entry;
      union_children <= entry_mask[union_load_entry];
      union_first <= 1'b1;
    end else if (union_issue) begin
      union_children <= union_children_next;
      union_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (round_load) begin
      round_entry <= head_entry;
      round_children <= entry_mask[head_entry];
      round_first <= 1'b1;
    end else if (round_issue) begin
      round_children <= round_children_next;
      round_first <= 1'b0;
    end
  end

  // BANK PORTS
  // Child c is held in bank c mod 2 at word 4 * entry + c / 2.
  logic         read_issue;
  logic [2:0]   read_child;
  logic [5:0]   read_addr;
  logic [5:0]   write_addr;
  logic [255:0] bank_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] bank_rdata [2];   // the box is in 191:0
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_issue = union_issue || round_issue;
  assign read_child = round_issue ? round_child : union_child;
  assign read_addr = {round_issue ? round_entry : union_entry, read_child[2:1]};
  assign write_addr = {target, leaf_child_q[2:1]};
  assign bank_wdata = {64'd0, leaf_box};

  rfu_sram_64x256 u_pnode_bank0 (
    .clk   (clk),
    .en    (leaf_write ? !leaf_child_q[0] : read_issue && !read_child[0]),
    .we    (leaf_write),
    .addr  (leaf_write ? write_addr : read_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  rfu_sram_64x256 u_pnode_bank1 (
    .clk   (clk),
    .en    (leaf_write ? leaf_child_q[0] : read_issue && read_child[0]),
    .we    (leaf_write),
    .addr  (leaf_write ? write_addr : read_addr),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  // READ TAGS
  // Read data is at the wrapper outputs three cycles after the read, and the
  // child box is registered once more before the union and the rounding.
  logic [3:0]   tag_valid;
  logic [3:0]   tag_round;
  logic [3:0]   tag_first;
  logic [3:0]   tag_last;
  logic [2:0]   tag_child [4];
  logic         bank_select_low;     // low half of the box from bank 1
  logic         bank_select_high_n;  // high half of the box from bank 0
  logic [191:0] read_box;
  logic [191:0] round_box;
  logic [191:0] bank_box;
  logic [47:0]  round_exponent_n;    // exponent fields for the rounding, inverted

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 4'd0;
    end else begin
      tag_valid <= {tag_valid[2:0], read_issue};
    end
  end

  // The bank select drives 192 multiplexers, so it is held twice, in
  // opposite senses, to split that load between two flip-flops. Values with
  // exponent field 0 pass unchanged, because the union orders them among the
  // zeros and every later step reads them as zero.
  always_ff @(posedge clk) begin
    tag_round <= {tag_round[2:0], round_issue};
    tag_first <= {tag_first[2:0], union_first};
    tag_last <= {tag_last[2:0], round_issue ? (round_children_next == 8'd0) : (union_children_next == 8'd0)};
    tag_child[0] <= read_child;
    tag_child[1] <= tag_child[0];
    tag_child[2] <= tag_child[1];
    tag_child[3] <= tag_child[2];
    bank_select_low <= tag_child[1][0];
    bank_select_high_n <= !tag_child[1][0];
    read_box <= bank_box;
  end

  assign bank_box[95:0] = bank_select_low ? bank_rdata[1][95:0] : bank_rdata[0][95:0];
  assign bank_box[191:96] = bank_select_high_n ? bank_rdata[0][191:96] : bank_rdata[1][191:96];

  // The rounding takes its exponent fields from a copy of their own, held
  // inverted so that it stays apart from read_box. The union loop and the
  // alignment then do not share the load of these bits.
  for (genvar v = 0; v < 6; v++) begin : gen_round_value
    always_ff @(posedge clk) begin
      round_exponent_n[8*v +: 8] <= ~bank_box[32*v + 23 +: 8];
    end

    assign round_box[32*v +: 32] = {read_box[32*v + 31], ~round_exponent_n[8*v +: 8], read_box[32*v +: 23]};
  end

  // ===========================================================================
  // NODE FRAME
  // ===========================================================================

  logic         union_done;
  logic [191:0] union_box;

  rfu_node_union u_union (
    .clk         (clk),
    .rst_n       (rst_n),
    .child_valid (tag_valid[3] && !tag_round[3]),
    .child_first (tag_first[3]),
    .child_last  (tag_last[3]),
    .child_box   (read_box),
    .union_done  (union_done),
    .union_box   (union_box)
  );

  // One frame pipeline serves the three axes in consecutive cycles. The union
  // holds still for those cycles because of the rest cycle of the union pass.
  logic        feed_axis1;
  logic        feed_axis2;
  logic [31:0] frame_low;
  logic [31:0] frame_high;
  logic [7:0]  frame_exponent;
  logic [7:0]  frame_origin_byte;
  logic [31:0] frame_origin_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_axis1 <= 1'b0;
      feed_axis2 <= 1'b0;
    end else begin
      feed_axis1 <= union_done;
      feed_axis2 <= feed_axis1;
    end
  end

  always_comb begin
    if (feed_axis1) begin
      frame_low = union_box[63:32];
      frame_high = union_box[159:128];
    end else if (feed_axis2) begin
      frame_low = union_box[95:64];
      frame_high = union_box[191:160];
    end else begin
      frame_low = union_box[31:0];
      frame_high = union_box[127:96];
    end
  end

  rfu_node_frame u_frame (
    .clk          (clk),
    .low          (frame_low),
    .high         (frame_high),
    .exponent     (frame_exponent),
    .origin_byte  (frame_origin_byte),
    .origin_value (frame_origin_value)
  );

  // The frame pipeline never stalls. Union passes start only while the frame
  // queue has room for every node between the two passes.
  logic [10:0] frame_valid;      // bits 8, 9 and 10 carry axes x, y and z
  logic [23:0] queue_exponent [CREDITS];
  logic [23:0] queue_origin_byte [CREDITS];
  logic [95:0] queue_origin_value [CREDITS];
  logic [2:0]  frame_tail;
  logic [2:0]  frame_head;
  logic [2:0]  frame_count;
  logic        frame_commit;

  assign frame_ready = frame_count != 3'd0;
  assign frame_commit = frame_valid[10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 11'd0;
      frame_tail <= 3'd0;
      frame_head <= 3'd0;
      frame_count <= 3'd0;
    end else begin
      frame_valid <= {frame_valid[9:0], union_done};
      frame_count <= frame_count + {2'd0, frame_commit} - {2'd0, round_load};
      if (frame_commit) begin
        frame_tail <= (frame_tail == 3'(CREDITS - 1)) ? 3'd0 : frame_tail + 3'd1;
      end
      if (round_load) begin
        frame_head <= (frame_head == 3'(CREDITS - 1)) ? 3'd0 : frame_head + 3'd1;
      end
    end
  end

  for (genvar a = 0; a < 3; a++) begin : gen_axis
    always_ff @(posedge clk) begin
      if (frame_valid[8 + a]) begin
        queue_exponent[frame_tail][8*a +: 8] <= frame_exponent;
        queue_origin_byte[frame_tail][8*a +: 8] <= frame_origin_byte;
        queue_origin_value[frame_tail][32*a +: 32] <= frame_origin_value;
      end
    end
  end

  // ===========================================================================
  // NODE LINES
  // ===========================================================================

  rfu_node_output u_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .node_base          (node_base),
    .start              (round_load),
    .start_exponent     (queue_exponent[frame_head]),
    .start_origin_byte  (queue_origin_byte[frame_head]),
    .start_origin_value (queue_origin_value[frame_head]),
    .start_count        (entry_children[head_entry]),
    .start_parent       (entry_parent[head_entry]),
    .start_ok           (output_space),
    .read_ok            (output_read_ok),
    .empty              (output_empty),
    .child_valid        (tag_valid[3] && tag_round[3]),
    .child_last         (tag_last[3]),
    .child_index        (tag_child[3]),
    .child_box          (round_box),
    .node_valid         (node_valid),
    .node_addr          (node_addr),
    .node_data          (node_data),
    .node_ready         (node_ready),
    .event_node_written (event_node_written)
  );

endmodule
