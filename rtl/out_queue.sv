// Descriptor queues

module out_queue
  import xbar_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic scan_en,
  input logic [7:0] cm_in_valid,
  input logic [63:0] cm_in_info,
  input logic [6:0] cfg_partial_words,
  input logic [7:0] pop,
  input logic [7:0] dq_out_valid,
  input logic [4:0] dq_out_words,
  output logic [7:0] queue_nonempty,
  output logic [7:0] queue_complete,
  output logic [7:0] queue_partial,
  output logic [7:0] head_start,
  output logic [7:0] head_end,
  output logic [7:0] head_abort,
  output logic [39:0] head_len,
  output logic [7:0] abort_missed
);

  // The head descriptor sits in its own register, the rest in slots.
  localparam int SLOTS = DESCRIPTORS - 1;

  // Notice boundary registers
  logic [7:0] notice_valid;
  logic [63:0] notice_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_valid <= '0;
    end else begin
      notice_valid <= cm_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    notice_info <= cm_in_info;
  end

  for (genvar source = 0; source < PORTS; source++) begin : g_queue
    descriptor_t notice;
    descriptor_t head;
    descriptor_t slot_data;
    descriptor_t slot_read;
    descriptor_t slot_newest;
    descriptor_t [SLOTS-1:0] read_term;
    descriptor_t [SLOTS-1:0] newest_term;
    logic [SLOTS-1:0] read_slot;
    logic [SLOTS-1:0] write_slot;
    logic [SLOTS-1:0] newest_slot;
    logic [SLOTS-1:0] slot_enable;
    logic [3:0] count;
    logic [3:0] count_next;
    logic [3:0] complete;
    logic [3:0] complete_next;
    logic [7:0] unread;
    logic push;
    logic abort_notice;
    logic take;
    logic count_one;
    logic count_two;
    logic newest_end;
    logic mark;
    logic mark_head;
    logic mark_slot;
    logic head_from_notice;
    logic head_from_slot;
    logic slot_push;
    logic words_ready;

    assign notice = notice_info[8*source +: 8];
    assign push = notice_valid[source] & !notice.aborted;
    assign abort_notice = notice_valid[source] & notice.aborted;
    assign take = pop[source];
    assign count_one = count == 4'd1;
    assign count_two = count == 4'd2;

    // Read the oldest and newest slots
    assign newest_slot = {write_slot[0], write_slot[SLOTS-1:1]};

    always_comb begin
      slot_read = '0;
      slot_newest = '0;
      for (int entry = 0; entry < SLOTS; entry++) begin
        slot_read = slot_read | read_term[entry];
        slot_newest = slot_newest | newest_term[entry];
      end
    end

    // Mark the newest descriptor on an abort notice unless it is ended or leaving now
    assign newest_end = count_one ? head.last : slot_newest.last;
    assign mark = abort_notice & queue_nonempty[source] & !newest_end & !(take & count_one);
    assign mark_head = mark & count_one;
    assign mark_slot = mark & !count_one;

    // Route a new descriptor to the head or to a slot
    assign head_from_notice = push & ((count == 4'd0) | (count_one & take));
    assign head_from_slot = take & !count_one;
    assign slot_push = push & !head_from_notice;

    // Write slots through their own clock gates
    always_comb begin
      if (abort_notice) begin
        slot_data = slot_newest;
        slot_data.aborted = 1'b1;
        slot_data.last = 1'b1;
      end else begin
        slot_data = notice;
      end
    end

    assign slot_enable = (slot_push ? write_slot : '0) | (mark_slot ? newest_slot : '0);

    for (genvar entry = 0; entry < SLOTS; entry++) begin : g_slot
      logic slot_clk;
      descriptor_t value;

      clock_gate u_slot_gate (
        .clk(clk),
        .enable(slot_enable[entry]),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= slot_data;
      end

      assign read_term[entry] = read_slot[entry] ? value : '0;
      assign newest_term[entry] = newest_slot[entry] ? value : '0;
    end

    // Load the head
    always_ff @(posedge clk) begin
      if (head_from_slot) begin
        head <= slot_read;
        if (mark_slot & count_two) begin
          head.aborted <= 1'b1;
          head.last <= 1'b1;
        end
      end else if (head_from_notice) begin
        head <= notice;
      end else if (mark_head) begin
        head.aborted <= 1'b1;
        head.last <= 1'b1;
      end
    end

    // Count descriptors and complete packets
    assign count_next = count + 4'(push) - 4'(take);
    assign complete_next = complete + 4'(push & notice.last) + 4'(mark) - 4'(take & head.last);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        complete <= '0;
        read_slot <= SLOTS'(1);
        write_slot <= SLOTS'(1);
        queue_nonempty[source] <= 1'b0;
        queue_complete[source] <= 1'b0;
        abort_missed[source] <= 1'b0;
      end else begin
        count <= count_next;
        complete <= complete_next;
        if (head_from_slot) begin
          read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
        end
        if (slot_push) begin
          write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
        end
        queue_nonempty[source] <= count_next != 4'd0;
        queue_complete[source] <= complete_next != 4'd0;
        abort_missed[source] <= abort_notice & !mark;
      end
    end

    // Count committed words not yet read
    // The reads arrive from the free report register, a cycle after the scheduler takes them.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unread <= '0;
      end else begin
        unread <= unread + (push ? 8'(notice.len) : 8'd0) - (dq_out_valid[source] ? 8'(dq_out_words) : 8'd0);
      end
    end

    // Flag a partly stored packet that meets the word or descriptor condition
    assign words_ready = (unread >= 8'(cfg_partial_words)) | (unread > 8'(WORDS - MAX_LEN));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_partial[source] <= 1'b0;
      end else begin
        queue_partial[source] <= (count_next != 4'd0) & (words_ready | (count_next == 4'(DESCRIPTORS)));
      end
    end

    assign head_start[source] = head.start;
    assign head_end[source] = head.last;
    assign head_abort[source] = head.aborted;
    assign head_len[5*source +: 5] = head.len;

    // Check queue bounds and word counts
    assert property (@(posedge clk) disable iff (!rst_n) !(push && !take && count == 4'(DESCRIPTORS)));
    assert property (@(posedge clk) disable iff (!rst_n) !(take && count == 4'd0));
    assert property (@(posedge clk) disable iff (!rst_n) !(dq_out_valid[source] && 8'(dq_out_words) > unread));
    assert property (@(posedge clk) disable iff (!rst_n) !(push && notice.len < 5'd2));
  end

endmodule
