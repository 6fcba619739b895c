// One bank of a view, built around one two-port macro. The updates of each
// plane wait in a queue of their own, and one a cycle issues, oldest frame
// first, as a read-modify-write that sets the plane's bit in its bin's mask,
// with the words of the two writes ahead of it forwarded to the merge. Scan
// reads take port A on event control's schedule, and the bank spends its own
// refresh credits on the port A cycles that nothing else uses, or ahead of an
// update once eight credits wait. A collar runs the broadcast march on the
// macro's BIST ports.
module olenek_bank #(
  parameter int QDEPTH = 6
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // updates from the crossbar register, queued at the end of the cycle
  input  logic [4:0]      up_valid,
  input  logic [4:0][3:0] up_word,
  input  logic [4:0][1:0] up_pos,
  input  logic [4:0]      up_f,

  // schedule from event control, one bit of flush_valid and flush_drop per frame id
  input  logic [1:0]      flush_valid,
  input  logic [1:0]      flush_drop,
  input  logic            prio_f,
  input  logic [14:0]     number_f0,
  input  logic [14:0]     number_f1,
  input  logic [14:0]     cur_number,
  input  logic            scan_valid,
  input  logic [3:0]      scan_word,
  input  logic            refresh_credit,
  input  logic            bank_hold,
  input  logic            init_valid,
  input  logic [7:0]      init_addr,

  // Event control holds the slot and tag of the scanning event from its first
  // scan word until the next scan starts, and the bank reads them throughout.
  input  logic [3:0]      scan_slot,
  input  logic [10:0]     scan_tag,

  // Masks of the word whose scan_valid is present in cycle t leave in t+3,
  // straight from the bank's scan-data register through the tag and parity
  // check, for the road finder to register.
  output logic [19:0]     scan_masks,
  output logic            scan_masks_valid,
  output logic [3:0]      scan_masks_word,

  // reports to event control, in the cycle after the discard or parity error
  output logic [1:0]      drop,
  output logic            parity_err,

  // memory BIST broadcast, launched on the falling edge
  input  logic            mbist_run,
  input  logic            mbist_clear,
  input  logic            mbist_port,
  input  logic            mbist_read,
  input  logic            mbist_write,
  input  logic [7:0]      mbist_addr,
  input  logic            mbist_checker,
  input  logic            mbist_invert,
  input  logic            mbist_mask,
  output logic            mbist_fail
);

  // Queue pointers count in a Johnson code of QDEPTH / 2 bits, which steps
  // through QDEPTH states by a shift alone, so QDEPTH must be even and at
  // least 4.
  localparam int PTR_W = QDEPTH / 2;

  typedef logic [PTR_W-1:0] ptr_t;

  function automatic ptr_t ptr_next(input ptr_t value);
    return {value[PTR_W-2:0], ~value[PTR_W-1]};
  endfunction

  function automatic ptr_t ptr_code(input int index);
    ptr_t code;
    code = '0;
    for (int k = 0; k < index; k++) begin
      code = ptr_next(code);
    end
    return code;
  endfunction

  // plane queue heads
  logic [4:0]  candidate_valid;
  logic [4:0]  candidate_f;
  logic [4:0]  candidate_prio;
  logic [5:0]  candidate_entry [5];
  logic [4:0]  lost;
  logic [4:0]  holds_f0;
  logic [4:0]  holds_f1;

  // issue decision
  logic        update_slot;
  logic        any_prio;
  logic [4:0]  request;
  logic [4:0]  grant;
  logic        issue;
  logic        issue_f;
  logic [5:0]  issue_entry;
  logic [14:0] issue_number;
  logic [7:0]  op_addr;
  logic        refresh;
  logic        urgent;
  logic [3:0]  credit;
  logic        refresh_clk;
  logic [7:0]  refresh_ptr;
  logic [10:0] live_tag;

  // issue register
  logic [4:0]  queue_busy;
  logic        issue_load;
  logic        issue_clk;
  logic        i_a_read;
  logic        i_b_read;
  logic        i_read;
  logic        i_init;
  logic        i_scan;
  logic        i_set;
  logic [7:0]  i_a_addr;
  logic [7:0]  i_addr;
  logic [10:0] i_tag;
  logic [1:0]  i_pos;
  logic [2:0]  i_plane;

  // macro pins
  logic        a_men;
  logic [7:0]  a_addr;
  logic [31:0] a_dout;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [10:0] b_tag;
  logic [31:0] b_din;
  logic [31:0] b_dout;

  // read stage
  logic        r_read;
  logic        r_init;
  logic        r_from_b;
  logic        r_set;
  logic [7:0]  r_addr;
  logic [10:0] r_tag;
  logic [1:0]  r_pos;
  logic [2:0]  r_plane;
  logic        r_writes;
  logic        stage_r_clk;
  logic        same_newest;
  logic        same_older;
  logic        r_use_w1;
  logic        r_use_w2;
  logic        read_load;
  logic        read_from_b;
  logic        read_clk;
  logic [31:0] read_word;

  // merge stage
  logic        m_valid;
  logic        stage_m_clk;
  logic        m_init;
  logic        m_set;
  logic [7:0]  m_addr;
  logic [10:0] m_tag;
  logic [1:0]  m_pos;
  logic [2:0]  m_plane;
  logic        m_use_w1;
  logic        m_use_w2;
  logic [19:0] read_masks;
  logic        read_good;
  logic [19:0] old_masks;
  logic        old_parity;
  logic        keep;
  logic [19:0] set_mask;
  logic        old_bit;
  logic [19:0] new_masks;
  logic        new_parity;
  logic        merge_bad;

  // words of the last two writes
  logic        written_clk;
  logic [19:0] w1_masks;
  logic        w1_parity;
  logic [19:0] w2_masks;
  logic        w2_parity;

  // scan path
  logic        s1_valid;
  logic        s1_collide;
  logic        s2_valid;
  logic        s2_collide;
  logic        scan_data_clk;
  logic [31:0] scan_data;
  logic        scan_good;
  logic        scan_bad;

  // BIST collar
  logic        bist_en;
  logic        bist_clear;
  logic        bist_port;
  logic        bist_read;
  logic        bist_write;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [7:0]  bist_addr;
  logic        bist_din_even;
  logic        bist_din_odd;
  logic        bist_bm_even;
  logic        bist_bm_odd;
  logic        bist_expect_even;
  logic        bist_expect_odd;
  logic [31:0] bist_din;
  logic [31:0] bist_bm;
  logic        bist1_read;
  logic        bist1_from_b;
  logic        bist1_expect_even;
  logic        bist1_expect_odd;
  logic        bist2_read;
  logic        bist2_expect_even;
  logic        bist2_expect_odd;
  logic [15:0] even_bits;
  logic [15:0] odd_bits;
  logic        bist_mismatch;

  // ---------------------------------------------------------------------------
  // Plane queues

  // A queue is a ring of entries in at most two groups, the front frame's
  // ahead of the frame behind it. The read, split and write pointers bound the
  // groups, so a flush of either group moves one pointer, and the head of the
  // back group can issue in the cycle that flushes the front one.
  for (genvar p = 0; p < 5; p++) begin : g_plane
    logic [5:0] storage [QDEPTH];
    logic       front_f;
    logic       front_busy;
    logic       back_busy;
    ptr_t       read_ptr;
    ptr_t       split_ptr;
    ptr_t       write_ptr;

    logic       flush_front;
    logic       flush_back;
    logic       head_busy;
    logic       tail_busy;
    ptr_t       head_start;
    ptr_t       head_end;
    ptr_t       tail_end;
    ptr_t       head_next;
    logic       head_done;
    logic       after_busy;
    logic       after_f;
    logic       after_tail;
    logic       full;
    logic       arrive;
    logic       push;
    logic       join_front;
    logic       state_clk;

    // groups left after this cycle's flushes
    assign flush_front = front_busy & flush_valid[front_f];
    assign flush_back = back_busy & flush_valid[~front_f];
    assign head_busy = flush_front ? (back_busy & ~flush_back) : front_busy;
    assign tail_busy = ~flush_front & back_busy & ~flush_back;
    assign head_start = flush_front ? split_ptr : read_ptr;
    assign head_end = flush_front ? write_ptr : split_ptr;
    assign tail_end = flush_back ? split_ptr : write_ptr;

    assign candidate_valid[p] = head_busy;
    assign candidate_f[p] = front_f ^ flush_front;
    assign candidate_prio[p] = head_busy & (candidate_f[p] == prio_f);
    always_comb begin
      candidate_entry[p] = '0;
      for (int i = 0; i < QDEPTH; i++) begin
        if (head_start == ptr_code(i)) begin
          candidate_entry[p] = storage[i];
        end
      end
    end
    assign queue_busy[p] = front_busy;
    assign holds_f0[p] = (front_busy & ~front_f) | (back_busy & front_f);
    assign holds_f1[p] = (front_busy & front_f) | (back_busy & ~front_f);

    // groups after this cycle's issue
    assign head_next = ptr_next(head_start);
    assign head_done = grant[p] & (head_next == head_end);
    assign after_busy = head_busy & ~(head_done & ~tail_busy);
    assign after_f = candidate_f[p] ^ (head_done & tail_busy);
    assign after_tail = tail_busy & ~head_done;

    // An arrival always fits beside an issue from the same queue.
    assign full = front_busy & (write_ptr == read_ptr) & ~flush_front & ~flush_back;
    assign arrive = up_valid[p] & ~flush_valid[up_f[p]];
    assign push = arrive & (~full | grant[p]);
    assign lost[p] = arrive & ~push;
    assign join_front = ~after_busy | (up_f[p] == after_f);

    // An empty queue without an arrival keeps its pointers, and its front_f is
    // read only once the queue holds an entry, so the state clock stops then.
    olenek_clock_gate u_state_gate (
      .clk(clk),
      .enable(front_busy | up_valid[p]),
      .scan_en(scan_en),
      .gclk(state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        front_f <= 1'b0;
        front_busy <= 1'b0;
        back_busy <= 1'b0;
        read_ptr <= '0;
        split_ptr <= '0;
        write_ptr <= '0;
      end else begin
        front_f <= after_busy ? after_f : up_f[p];
        front_busy <= after_busy | push;
        back_busy <= after_tail | (push & ~join_front);
        read_ptr <= grant[p] ? head_next : head_start;
        write_ptr <= push ? ptr_next(tail_end) : tail_end;
        if (push & join_front & ~after_tail) begin
          split_ptr <= ptr_next(tail_end);
        end else if (~after_tail) begin
          split_ptr <= tail_end;
        end
      end
    end

    // Each entry has its own gated clock, which costs one cell where an
    // enable would cost a multiplexer per bit.
    for (genvar i = 0; i < QDEPTH; i++) begin : g_entry
      logic       entry_clk;
      logic [5:0] value;

      olenek_clock_gate u_gate (
        .clk(clk),
        .enable(push & (tail_end == ptr_code(i))),
        .scan_en(scan_en),
        .gclk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {up_word[p], up_pos[p]};
      end

      assign storage[i] = value;
    end

    // a frame's entries never arrive behind those of a later frame
    assert property (@(posedge clk) disable iff (!rst_n) !(push & after_tail & (up_f[p] == after_f)));
  end

  // ---------------------------------------------------------------------------
  // Issue decision

  // Updates read on port A outside the scan and on port B in the scan's read
  // cycles. A refresh takes port A when no update can, or ahead of the updates
  // once eight credits wait. The top bit of the credit count is that flag, so
  // no compare reaches the grant.
  assign urgent = credit[3] & ~bank_hold;
  assign update_slot = scan_valid ? scan_word[1] : ~urgent;
  assign any_prio = |candidate_prio;
  assign request = any_prio ? candidate_prio : candidate_valid;

  // lowest plane first
  always_comb begin
    grant = '0;
    for (int p = 4; p >= 0; p--) begin
      if (request[p]) begin
        grant = 5'(1 << p);
      end
    end
    if (!update_slot) begin
      grant = '0;
    end
  end

  assign issue = update_slot & (|candidate_valid);
  assign refresh = ~scan_valid & (urgent | (~(|candidate_valid) & (credit != '0) & ~bank_hold));

  // Without a head of the oldest frame every head belongs to the other one.
  assign issue_f = ~(prio_f ^ any_prio);
  assign issue_number = issue_f ? number_f1 : number_f0;

  always_comb begin
    issue_entry = '0;
    for (int p = 0; p < 5; p++) begin
      issue_entry = issue_entry | ({6{grant[p]}} & candidate_entry[p]);
    end
  end

  assign op_addr = refresh ? refresh_ptr : {issue_number[3:0], issue_entry[5:2]};

  // The live tag of a slot above the current number's slot is one less.
  assign live_tag = (refresh_ptr[7:4] <= cur_number[3:0]) ? cur_number[14:4] : cur_number[14:4] - 11'd1;

  // Refresh credit and pointer
  // Event control sends at most five credits in the 16 cycles of a scan, and
  // from eight on the bank refreshes in every cycle outside the scans, so the
  // count stays at 13 or below and needs no saturation.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else if (bank_hold) begin
      credit <= '0;
    end else if (refresh & ~refresh_credit) begin
      credit <= credit - 4'd1;
    end else if (~refresh & refresh_credit) begin
      credit <= credit + 4'd1;
    end
  end

  olenek_clock_gate u_refresh_gate (
    .clk(clk),
    .enable(refresh),
    .scan_en(scan_en),
    .gclk(refresh_clk)
  );

  always_ff @(posedge refresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_ptr <= '0;
    end else begin
      refresh_ptr <= refresh_ptr + 8'd1;
    end
  end

  // The decision of cycle t reaches the macro one cycle later, so the issue
  // logic has a whole cycle behind the late schedule inputs. Every port access
  // moves by the same cycle, so their order is the schedule's.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i_a_read <= 1'b0;
      i_b_read <= 1'b0;
      i_read <= 1'b0;
      i_init <= 1'b0;
      i_scan <= 1'b0;
    end else begin
      i_a_read <= scan_valid | issue | refresh;
      i_b_read <= scan_valid & issue;
      i_read <= issue | refresh;
      i_init <= init_valid;
      i_scan <= scan_valid;
    end
  end

  // The issue register's fields are read only behind an access, so they load
  // only in a cycle that can start one. A refresh needs a credit, and an issue
  // a busy queue.
  assign issue_load = scan_valid | init_valid | (|queue_busy) | (credit != '0);

  olenek_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_load),
    .scan_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    i_set <= issue;
    i_a_addr <= scan_valid ? {scan_slot, scan_word} : op_addr;
    i_addr <= init_valid ? init_addr : op_addr;
    if (init_valid) begin
      i_tag <= '0;
    end else if (refresh) begin
      i_tag <= live_tag;
    end else begin
      i_tag <= issue_number[14:4];
    end
    i_pos <= issue_entry[1:0];
    i_plane <= {grant[4], grant[3] | grant[2], grant[3] | grant[1]};
  end

  // Address, enables and tag launch on the falling edge, half a cycle ahead
  // of the macro's capture edge, to meet the macro's long input hold.
  // The enables have no reset, because the core reset is released at a
  // rising edge and could not reach them across the die by the next falling
  // edge. They copy reset registers, so they are low from the first falling
  // edge of a reset, and at most the access already launched still reaches
  // the macro, which the initialization after the reset overwrites.
  always_ff @(negedge clk) begin
    a_men <= i_a_read;
    b_men <= m_valid | i_b_read;
    b_wen <= m_valid;
    b_ren <= i_b_read;
    a_addr <= i_a_addr;
    b_addr <= m_valid ? m_addr : i_addr;
    b_tag <= m_tag;
  end

  // ---------------------------------------------------------------------------
  // Read stage

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_read <= 1'b0;
      r_init <= 1'b0;
      r_from_b <= 1'b0;
    end else begin
      r_read <= i_read;
      r_init <= i_init;
      r_from_b <= i_b_read;
    end
  end

  // The forwarding source is decoded two cycles ahead of the merge. Both
  // written-word registers shift on every write, so the older write sits in
  // the newer register when nothing was written in between.
  assign r_writes = r_read | r_init;
  assign same_newest = r_writes & (i_addr == r_addr);
  assign same_older = m_valid & (i_addr == m_addr);

  // read and merge fields, loaded only behind a write
  olenek_clock_gate u_stage_r_gate (
    .clk(clk),
    .enable(i_read | i_init),
    .scan_en(scan_en),
    .gclk(stage_r_clk)
  );

  always_ff @(posedge stage_r_clk) begin
    r_set <= i_set;
    r_addr <= i_addr;
    r_tag <= i_tag;
    r_pos <= i_pos;
    r_plane <= i_plane;
    r_use_w1 <= same_newest | (same_older & ~r_writes);
    r_use_w2 <= ~same_newest & same_older & r_writes;
  end

  // one read-word register for either port
  assign read_load = r_read | bist1_read;
  assign read_from_b = r_from_b | bist1_from_b;

  olenek_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= read_from_b ? b_dout : a_dout;
  end

  // ---------------------------------------------------------------------------
  // Merge stage

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= r_writes;
    end
  end

  olenek_clock_gate u_stage_m_gate (
    .clk(clk),
    .enable(r_writes),
    .scan_en(scan_en),
    .gclk(stage_m_clk)
  );

  always_ff @(posedge stage_m_clk) begin
    m_init <= r_init;
    m_set <= r_set;
    m_addr <= r_addr;
    m_tag <= r_tag;
    m_pos <= r_pos;
    m_plane <= r_plane;
    m_use_w1 <= r_use_w1;
    m_use_w2 <= r_use_w2;
  end

  // A stale or bad-parity word reads as empty. A forwarded word is never
  // stale, because two accesses to one word within two cycles belong to the
  // same slot and carry its live tag. An initialization write reads nothing,
  // keeps nothing and writes the all-zero word under tag zero.
  assign read_masks = {read_word[30:21], read_word[9:0]};
  assign read_good = (read_word[20:10] == m_tag) & ~(^read_word);

  always_comb begin
    if (m_use_w1) begin
      old_masks = w1_masks;
      old_parity = w1_parity;
    end else if (m_use_w2) begin
      old_masks = w2_masks;
      old_parity = w2_parity;
    end else begin
      old_masks = read_masks;
      old_parity = read_word[31];
    end
  end

  assign keep = ~m_init & (m_use_w1 | m_use_w2 | read_good);
  assign set_mask = m_set ? (20'd1 << (5 * m_pos + m_plane)) : '0;
  assign old_bit = |(old_masks & set_mask);
  assign new_masks = (keep ? old_masks : '0) | set_mask;

  // A kept word has even parity under this tag, so only a new bit flips it.
  assign new_parity = keep ? (old_parity ^ (m_set & ~old_bit)) : ((^m_tag) ^ m_set);

  assign b_din = {new_parity, new_masks[19:10], b_tag, new_masks[9:0]};
  assign merge_bad = m_valid & ~m_init & ~m_use_w1 & ~m_use_w2 & (^read_word);

  // last two writes
  olenek_clock_gate u_written_gate (
    .clk(clk),
    .enable(m_valid),
    .scan_en(scan_en),
    .gclk(written_clk)
  );

  always_ff @(posedge written_clk) begin
    w1_masks <= new_masks;
    w1_parity <= new_parity;
    w2_masks <= w1_masks;
    w2_parity <= w1_parity;
  end

  // ---------------------------------------------------------------------------
  // Scan path

  // A refresh written on port B at the edge that reads the same word for the
  // scan leaves the read undefined, so the scan takes the written masks. The
  // refresh wrote the live tag of the scanned slot, which is the scanned tag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_collide <= 1'b0;
      s2_valid <= 1'b0;
      s2_collide <= 1'b0;
    end else begin
      s1_valid <= i_scan;
      s1_collide <= i_scan & m_valid & (i_a_addr == m_addr);
      s2_valid <= s1_valid;
      s2_collide <= s1_collide;
    end
  end

  olenek_clock_gate u_scan_data_gate (
    .clk(clk),
    .enable(s1_valid),
    .scan_en(scan_en),
    .gclk(scan_data_clk)
  );

  always_ff @(posedge scan_data_clk) begin
    scan_data[20:10] <= a_dout[20:10];
    scan_data[31] <= a_dout[31];
    if (s1_collide) begin
      scan_data[30:21] <= w1_masks[19:10];
      scan_data[9:0] <= w1_masks[9:0];
    end else begin
      scan_data[30:21] <= a_dout[30:21];
      scan_data[9:0] <= a_dout[9:0];
    end
  end

  assign scan_good = s2_valid & (s2_collide | ((scan_data[20:10] == scan_tag) & ~(^scan_data)));
  assign scan_bad = s2_valid & ~s2_collide & (^scan_data);
  assign scan_masks = scan_good ? {scan_data[30:21], scan_data[9:0]} : '0;
  assign scan_masks_valid = s2_valid;

  // The word index counts the valid words, since a scan always runs from
  // word 0 in consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_masks_word <= '0;
    end else begin
      scan_masks_word <= s2_valid ? scan_masks_word + 4'd1 : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Drops and parity

  // Entries of frame id x are dropped by a queue-full arrival, or by a
  // deadline flush of x that finds some in a queue or arriving.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= '0;
      parity_err <= 1'b0;
    end else begin
      drop[0] <= (|(lost & ~up_f)) | (flush_valid[0] & flush_drop[0] & (|(holds_f0 | (up_valid & ~up_f))));
      drop[1] <= (|(lost & up_f)) | (flush_valid[1] & flush_drop[1] & (|(holds_f1 | (up_valid & up_f))));
      parity_err <= merge_bad | scan_bad;
    end
  end

  // ---------------------------------------------------------------------------
  // BIST collar

  // The broadcast leaves the controller on a falling edge and is registered
  // here on the next one, so it has a whole cycle to cross the die. The macro
  // needs a cycle without access on either side of a change of its BIST
  // enable, which the controller leaves. Like the enables of the functional
  // ports, these registers copy reset registers and have no reset.
  always_ff @(negedge clk) begin
    bist_en <= mbist_run;
    bist_clear <= mbist_clear;
    bist_port <= mbist_port;
    bist_read <= mbist_run & mbist_read;
    bist_write <= mbist_run & mbist_write;
  end

  assign bist_a_men = ~bist_port & (bist_read | bist_write);
  assign bist_a_wen = ~bist_port & bist_write;
  assign bist_a_ren = ~bist_port & bist_read;
  assign bist_b_men = bist_port & (bist_read | bist_write);
  assign bist_b_wen = bist_port & bist_write;
  assign bist_b_ren = bist_port & bist_read;

  // Backgrounds are solid or alternating bits, inverted on odd addresses. A
  // masked write stores the inverse under a mask of alternating bits, and its
  // read expects the background with the masked bits flipped. Only the even
  // and odd bit of each are registered, and the wires repeat them. The
  // expected bits have registers of their own, because the data registers
  // drive 64 macro pins and leave too little of the half cycle to the compare.
  always_ff @(negedge clk) begin
    bist_addr <= mbist_addr;
    bist_din_even <= mbist_invert ^ (mbist_checker & ~mbist_addr[0]) ^ mbist_mask;
    bist_din_odd <= mbist_invert ^ (mbist_checker & mbist_addr[0]) ^ mbist_mask;
    bist_bm_even <= ~mbist_mask | ~mbist_addr[0];
    bist_bm_odd <= ~mbist_mask | mbist_addr[0];
    bist_expect_even <= mbist_invert ^ (mbist_checker & ~mbist_addr[0]) ^ (mbist_mask & ~mbist_addr[0]);
    bist_expect_odd <= mbist_invert ^ (mbist_checker & mbist_addr[0]) ^ (mbist_mask & mbist_addr[0]);
  end

  assign bist_din = {16{bist_din_odd, bist_din_even}};
  assign bist_bm = {16{bist_bm_odd, bist_bm_even}};

  // read data compared a cycle after the read-word register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist1_read <= 1'b0;
      bist1_from_b <= 1'b0;
      bist2_read <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      bist1_read <= bist_read;
      bist1_from_b <= bist_read & bist_port;
      bist2_read <= bist1_read;
      if (bist_clear) begin
        mbist_fail <= 1'b0;
      end else if (bist2_read & bist_mismatch) begin
        mbist_fail <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bist1_expect_even <= bist_expect_even;
    bist1_expect_odd <= bist_expect_odd;
    bist2_expect_even <= bist1_expect_even;
    bist2_expect_odd <= bist1_expect_odd;
  end

  // Every even bit must read one value and every odd bit another.
  for (genvar k = 0; k < 16; k++) begin : g_bist_bits
    assign even_bits[k] = read_word[2 * k];
    assign odd_bits[k] = read_word[2 * k + 1];
  end

  assign bist_mismatch = (bist2_expect_even ? ~(&even_bits) : (|even_bits)) | (bist2_expect_odd ? ~(&odd_bits) : (|odd_bits));

  // ---------------------------------------------------------------------------
  // Macro

  olenek_sram_2p u_sram (
    .clk(clk),
    .a_men(a_men),
    .a_wen(1'b0),
    .a_ren(a_men),
    .a_addr(a_addr),
    .a_din('0),
    .a_bm('0),
    .a_dout(a_dout),
    .a_bist_en(bist_en),
    .a_bist_men(bist_a_men),
    .a_bist_wen(bist_a_wen),
    .a_bist_ren(bist_a_ren),
    .a_bist_addr(bist_addr),
    .a_bist_din(bist_din),
    .a_bist_bm(bist_bm),
    .b_men(b_men),
    .b_wen(b_wen),
    .b_ren(b_ren),
    .b_addr(b_addr),
    .b_din(b_din),
    .b_bm('1),
    .b_dout(b_dout),
    .b_bist_en(bist_en),
    .b_bist_men(bist_b_men),
    .b_bist_wen(bist_b_wen),
    .b_bist_ren(bist_b_ren),
    .b_bist_addr(bist_addr),
    .b_bist_din(bist_din),
    .b_bist_bm(bist_bm)
  );

  // schedule rules that the pipeline relies on
  assert property (@(posedge clk) disable iff (!rst_n) !(m_valid & i_b_read));
  assert property (@(posedge clk) disable iff (!rst_n) !(i_init & i_read));
  assert property (@(posedge clk) disable iff (!rst_n) !(init_valid & (issue | refresh)));
  assert property (@(posedge clk) disable iff (!rst_n) !(i_read & r_read & same_newest & (i_tag != r_tag)));
  assert property (@(posedge clk) disable iff (!rst_n) !(i_read & same_older & ~m_init & (i_tag != m_tag)));
  assert property (@(posedge clk) disable iff (!rst_n) !(i_scan & m_valid & (i_a_addr == m_addr) & (m_set | m_init | (m_tag != scan_tag))));
  assert property (@(posedge clk) disable iff (!rst_n) scan_valid |-> (scan_word == ($past(scan_valid) ? $past(scan_word) + 4'd1 : 4'd0)));

  // no refresh credit is ever lost
  assert property (@(posedge clk) disable iff (!rst_n) !(refresh_credit & ~refresh & ~bank_hold & (&credit)));

endmodule
