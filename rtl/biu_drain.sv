// Drain selector

module biu_drain
  import biu_pkg::*;
#(
  parameter int SLOTS = 8,
  parameter int W_DEPTH = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            ctl_pair_en,

  // entry table
  input  logic [ENTRIES-1:0]              ent_open,
  input  logic [ENTRIES-1:0]              ent_closed,
  input  logic [ENTRIES-1:0][37:0]        ent_line,
  input  logic [ENTRIES-1:0][2:0]         ent_attr,
  input  logic [ENTRIES-1:0][3:0]         ent_sid,
  input  logic [ENTRIES-1:0][5:0]         ent_offset,
  input  logic [ENTRIES-1:0][2:0]         ent_size,
  input  logic [ENTRIES-1:0][2:0]         ent_cause,
  input  logic [ENTRIES-1:0]              alloc_onehot,
  input  logic [ENTRIES-1:0]              alloc_target,
  input  logic                            alloc_valid,
  input  logic [4:0]                      alloc_index,
  input  logic [37:0]                     alloc_line,
  input  logic [2:0]                      alloc_attr,
  input  logic [3:0]                      alloc_sid,
  input  logic [ENTRIES-1:0]              ent_ready,
  input  logic [ENTRIES-1:0]              ent_pair_ready,
  input  logic [ENTRIES-1:0][4:0]         ent_issue_index,

  output logic [ENTRIES-1:0]              drain_select,
  output logic [SLOTS-1:0]                drain_slot,
  output logic [ENTRIES-1:0]              drain_free,
  output logic [ENTRIES-1:0][ENTRIES-1:0] age_older,

  // slots
  input  logic [SLOTS-1:0]                slot_busy,
  input  logic [SLOTS-1:0]                slot_release,
  output logic [SLOTS-1:0]                slot_alloc_onehot,
  output logic [3:0]                      slot_alloc_sid,
  output logic                            slot_alloc_no_reorder,
  output logic                            slot_alloc_pair,
  output logic [37:0]                     slot_alloc_line,
  output logic [37:0]                     slot_alloc_line2,

  // AW push
  input  logic                            aw_room,
  output logic                            aw_push,
  output logic [3:0]                      aw_id,
  output logic [43:0]                     aw_addr,
  output logic [7:0]                      aw_len,
  output logic [2:0]                      aw_size,
  output logic [3:0]                      aw_cache,

  // W credits
  input  logic                            w_beat_sent,

  // line store reads
  output logic                            rd_valid,
  output logic [4:0]                      rd_entry,
  output logic                            rd_half,
  output logic                            rd_last,
  output logic                            rd_line_end,
  output logic                            rd_single,
  output logic [2:0]                      rd_attr,
  output logic [2:0]                      rd_cause
);

  typedef struct packed {
    logic       valid;
    logic [4:0] entry;
    logic       half;
    logic       last;
    logic       line_end;
    logic       single;
    logic [2:0] attr;
    logic [2:0] cause;
    logic       free;
  } read_t;

  logic [ENTRIES-1:0][ENTRIES-1:0] older_q;
  logic [ENTRIES-1:0]              next_valid_q;
  logic [ENTRIES-1:0][4:0]         next_index_q;
  logic [ENTRIES-1:0]              link_new_q;
  logic                            new_valid_q;
  logic [4:0]                      link_index_q;
  logic                            new_gathers_q;
  logic [ENTRIES-1:0]              live;
  logic [ENTRIES-1:0]              head_page;
  logic [ENTRIES-1:0]              prev_found;
  logic [ENTRIES-1:0]              prev_found_q;
  logic [ENTRIES-1:0]              next_line;
  logic [ENTRIES-1:0]              next_line_q;
  logic [ENTRIES-1:0]              link_prev;
  logic [ENTRIES-1:0]              link_next;
  logic                            next_found;
  logic [4:0]                      next_found_index;
  logic [ENTRIES-1:0]              next_prefix;

  read_t                           read_q;
  read_t                           pending_q [3];
  logic                            selected_q;
  logic [3:0]                      credits_q;

  logic                            can_select;
  logic [ENTRIES-1:0]              oldest;
  logic [4:0]                      first_index;
  logic [2:0]                      first_attr;
  logic [ENTRIES-1:0]              ent_single;
  logic [ENTRIES-1:0]              ent_page_end;
  logic [5:0]                      first_offset;
  logic [2:0]                      first_cause;
  logic                            first_next_valid;
  logic [4:0]                      second_index;
  logic [ENTRIES-1:0]              second;
  logic [2:0]                      second_attr;
  logic                            issued_q;
  logic [ENTRIES-1:0]              issued_first_q;
  logic [ENTRIES-1:0]              issued_second_q;
  logic                            issued_pair_q;
  logic [SLOTS-1:0]                issued_slot_q;
  logic [3:0]                      issued_sid;
  logic [2:0]                      issued_attr;
  logic [37:0]                     issued_line;
  logic [5:0]                      issued_offset;
  logic [2:0]                      issued_size;
  logic [37:0]                     issued_line2;
  logic                            issued_single;
  logic [2:0]                      second_cause;
  logic                            second_ready;
  logic [SLOTS-1:0]                slot_free;
  logic [SLOTS-1:0]                slot_free_prefix;
  logic                            single;
  logic                            pairable;
  logic                            pair;
  logic                            lower_ready;
  logic                            upper_ready;
  logic                            link_hold;
  logic                            link_held_q;
  logic                            select;
  logic [SLOTS-1:0]                slot_free_onehot;
  logic [3:0]                      credits_kept;
  logic [3:0]                      credits_next;
  read_t                           reads [4];

  assign live = ent_open | ent_closed;

  // Age order, set at allocation. The row and column of the chosen free
  // entry are written in every cycle, as with its dependency row, so the
  // late take does not reach the matrix.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int f = 0; f < ENTRIES; f++) begin
        if (alloc_target[e]) begin
          older_q[e][f] <= live[f] && !alloc_target[f];
        end else if (alloc_target[f]) begin
          older_q[e][f] <= 1'b0;
        end
      end
    end
  end

  assign age_older = older_q;

  // next-line links, found in the cycle after allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_new_q <= '0;
      new_valid_q <= 1'b0;
    end else begin
      link_new_q <= alloc_onehot;
      new_valid_q <= alloc_valid;
    end
    if (alloc_valid) begin
      link_index_q <= alloc_index;
    end
  end

  // The lower and upper neighbours of the line at the intake head, with its
  // memory type and stream ID, are compared in the cycle in which it may be
  // allocated and registered for the cycle after. An entry that is live in
  // that cycle and was not the one allocated was live before with the same
  // tag, so the registered compares stand for the allocated line's.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      head_page[e] = ent_attr[e] == alloc_attr && ent_sid[e] == alloc_sid
                     && ent_line[e][37:6] == alloc_line[37:6];
      prev_found[e] = head_page[e] && ent_line[e][5:0] != 6'h3f && ent_line[e][5:0] + 6'd1 == alloc_line[5:0];
      next_line[e] = head_page[e] && alloc_line[5:0] != 6'h3f && alloc_line[5:0] + 6'd1 == ent_line[e][5:0];
    end
  end

  always_ff @(posedge clk) begin
    prev_found_q <= prev_found;
    next_line_q <= next_line;
    new_gathers_q <= attr_gathers(alloc_attr);
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      // The link index keeps the last allocation until the next one, and
      // its entry can drain and be reused meanwhile, so link to it only in
      // the cycle after it is made.
      link_prev[e] = new_valid_q && live[e] && !link_new_q[e] && prev_found_q[e];
      link_next[e] = live[e] && !link_new_q[e] && next_line_q[e];
    end
    next_found = link_next != '0;
    next_prefix = link_next;
    for (int k = 1; k < ENTRIES; k = k * 2) begin
      next_prefix = next_prefix | (next_prefix << k);
    end
    next_found_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      next_found_index = next_found_index | ((link_next[e] && (e == 0 || !next_prefix[e - 1])) ? 5'(e) : 5'd0);
    end
  end

  // A reallocated entry drops every link that points at it. The chosen free
  // entry drops them already, because a link to a free entry is never used.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n || alloc_onehot[e]) begin
        next_valid_q[e] <= 1'b0;
      end else if (link_new_q[e]) begin
        next_valid_q[e] <= next_found;
        next_index_q[e] <= next_found_index;
      end else if (link_prev[e]) begin
        next_valid_q[e] <= 1'b1;
        next_index_q[e] <= link_index_q;
      end else if (alloc_target[next_index_q[e]]) begin
        next_valid_q[e] <= 1'b0;
      end
    end
  end

  // oldest ready entry, kept one-hot so no field waits for an encoder
  // A slot released in this cycle can be taken again at once.
  assign slot_free = ~slot_busy | slot_release;
  assign can_select = !pending_q[0].valid && !selected_q && aw_room && (slot_free != '0);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = ent_ready[e] && ((ent_ready & older_q[e]) == '0);
    end
    first_index = '0;
    first_attr = '0;
    first_offset = '0;
    first_cause = '0;
    first_next_valid = 1'b0;
    second_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      first_index = first_index | (oldest[e] ? 5'(e) : 5'd0);
      first_attr = first_attr | (oldest[e] ? ent_attr[e] : 3'd0);
      first_offset = first_offset | (oldest[e] ? ent_offset[e] : 6'd0);
      first_cause = first_cause | (oldest[e] ? ent_cause[e] : 3'd0);
      first_next_valid = first_next_valid | (oldest[e] && next_valid_q[e]);
      second_index = second_index | (oldest[e] ? next_index_q[e] : 5'd0);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      second[e] = first_next_valid && second_index == 5'(e);
    end
    second_attr = '0;
    second_cause = '0;
    second_ready = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      second_attr = second_attr | (second[e] ? ent_attr[e] : 3'd0);
      second_cause = second_cause | (second[e] ? ent_cause[e] : 3'd0);
      second_ready = second_ready || (second[e] && (ent_ready[e]
                     || (ent_pair_ready[e] && ent_issue_index[e] == first_index)));
    end
  end

  // burst kind of each entry from its tag, so the oldest only selects it
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ent_single[e] = !attr_gathers(ent_attr[e]);
      ent_page_end[e] = ent_line[e][5:0] == 6'h3f;
    end
  end

  assign single = (oldest & ent_single) != '0;
  assign pairable = ctl_pair_en && !single && (oldest & ent_page_end) == '0;
  assign pair = pairable && second_ready && (credits_q >= 4'd4);

  // A lower line's link to the line allocated in the last cycle is written
  // only at the end of this one. When both lines are ready now, the lower
  // one could be taken alone a cycle before its link exists, so the select
  // waits for this one cycle, never for two running. The terms are all
  // registered, so the hold stays off the oldest-entry path.
  assign lower_ready = new_gathers_q && ((prev_found_q & ~link_new_q & ent_ready) != '0);
  assign upper_ready = (link_new_q & (ent_ready | ent_pair_ready)) != '0;
  assign link_hold = ctl_pair_en && new_valid_q && !link_held_q && lower_ready && upper_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_held_q <= 1'b0;
    end else begin
      link_held_q <= link_hold;
    end
  end

  // Two credits cover any burst but a pair, which asks for four itself, so
  // the select does not wait for the pair decision.
  assign select = can_select && !link_hold && (ent_ready != '0) && (credits_q >= 4'd2);
  assign drain_select = (select ? oldest : '0) | ((select && pair) ? second : '0);

  // lowest free slot
  always_comb begin
    slot_free_prefix = slot_free;
    for (int k = 1; k < SLOTS; k = k * 2) begin
      slot_free_prefix = slot_free_prefix | (slot_free_prefix << k);
    end
    slot_free_onehot = slot_free & ~(slot_free_prefix << 1);
  end

  assign drain_slot = select ? slot_free_onehot : '0;

  // The AW and the slot tags follow one cycle after the select, from the
  // registered choice, so the wide field multiplexers are off the select
  // path. The AW queue cannot fill meanwhile, since only the drain pushes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= select;
    end
    if (select) begin
      issued_first_q <= oldest;
      issued_second_q <= pair ? second : '0;
      issued_pair_q <= pair;
      issued_slot_q <= slot_free_onehot;
    end
  end

  always_comb begin
    issued_sid = '0;
    issued_attr = '0;
    issued_line = '0;
    issued_offset = '0;
    issued_size = '0;
    issued_line2 = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      issued_sid = issued_sid | (issued_first_q[e] ? ent_sid[e] : 4'd0);
      issued_attr = issued_attr | (issued_first_q[e] ? ent_attr[e] : 3'd0);
      issued_line = issued_line | (issued_first_q[e] ? ent_line[e] : 38'd0);
      issued_offset = issued_offset | (issued_first_q[e] ? ent_offset[e] : 6'd0);
      issued_size = issued_size | (issued_first_q[e] ? ent_size[e] : 3'd0);
      issued_line2 = issued_line2 | (issued_second_q[e] ? ent_line[e] : 38'd0);
    end
    issued_single = !attr_gathers(issued_attr);
  end

  assign slot_alloc_onehot = issued_q ? issued_slot_q : '0;
  assign slot_alloc_sid = issued_sid;
  assign slot_alloc_no_reorder = attr_no_reorder(issued_attr);
  assign slot_alloc_pair = issued_pair_q;
  assign slot_alloc_line = issued_line;
  assign slot_alloc_line2 = issued_line2;

  // burst address and size
  assign aw_push = issued_q;
  assign aw_id = issued_sid;
  assign aw_addr = issued_single ? {issued_line, issued_offset} : {issued_line, 6'd0};
  assign aw_len = issued_single ? 8'd0 : (issued_pair_q ? 8'd3 : 8'd1);
  assign aw_size = issued_single ? issued_size : 3'd5;
  assign aw_cache = attr_awcache(issued_attr);

  // reads of the burst, in beat order
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      reads[r] = '0;
    end
    reads[0].valid = 1'b1;
    reads[0].entry = first_index;
    reads[0].attr = first_attr;
    reads[0].cause = first_cause;
    reads[1] = reads[0];
    reads[2] = reads[0];
    reads[2].entry = second_index;
    reads[2].attr = second_attr;
    reads[2].cause = second_cause;
    reads[3] = reads[2];
    if (single) begin
      reads[0].half = first_offset[5];
      reads[0].last = 1'b1;
      reads[0].line_end = 1'b1;
      reads[0].single = 1'b1;
      reads[0].free = 1'b1;
      reads[1].valid = 1'b0;
      reads[2].valid = 1'b0;
      reads[3].valid = 1'b0;
    end else begin
      reads[1].half = 1'b1;
      reads[1].line_end = 1'b1;
      reads[1].free = 1'b1;
      reads[1].last = !pair;
      reads[2].valid = pair;
      reads[3].valid = pair;
      reads[3].half = 1'b1;
      reads[3].line_end = 1'b1;
      reads[3].free = 1'b1;
      reads[3].last = 1'b1;
    end
  end

  // read sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      for (int r = 0; r < 3; r++) begin
        pending_q[r] <= '0;
      end
      selected_q <= 1'b0;
    end else begin
      selected_q <= select;
      if (select) begin
        read_q <= reads[0];
        pending_q[0] <= reads[1];
        pending_q[1] <= reads[2];
        pending_q[2] <= reads[3];
      end else begin
        read_q <= pending_q[0];
        pending_q[0] <= pending_q[1];
        pending_q[1] <= pending_q[2];
        pending_q[2] <= '0;
      end
    end
  end

  // entries free once their last read is issued
  always_comb begin
    drain_free = (select && single) ? oldest : '0;
    if (!select && pending_q[0].valid && pending_q[0].free) begin
      drain_free[pending_q[0].entry] = 1'b1;
    end
  end

  // W credits, counted for each burst size ahead of the pair decision
  assign credits_kept = credits_q + 4'(w_beat_sent);

  always_comb begin
    if (!select) begin
      credits_next = credits_kept;
    end else if (single) begin
      credits_next = credits_kept - 4'd1;
    end else if (pair) begin
      credits_next = credits_kept - 4'd4;
    end else begin
      credits_next = credits_kept - 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 4'(W_DEPTH);
    end else begin
      credits_q <= credits_next;
    end
  end

  assign rd_valid = read_q.valid;
  assign rd_entry = read_q.entry;
  assign rd_half = read_q.half;
  assign rd_last = read_q.last;
  assign rd_line_end = read_q.line_end;
  assign rd_single = read_q.single;
  assign rd_attr = read_q.attr;
  assign rd_cause = read_q.cause;

endmodule
