// Candidate intake

module cand_intake
  import globeflower_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cand_valid,
  output logic                  cand_ready,
  input  logic [CAND_WIDTH-1:0] cand_data,

  input  logic                  hold,

  output logic                  intake_valid,
  input  logic                  intake_ready,
  output logic                  intake_end,
  output logic [8:0]            intake_pos_x,
  output logic [8:0]            intake_pos_y,
  output logic [15:0]           intake_depth,
  output logic [9:0]            intake_red,
  output logic [9:0]            intake_green,
  output logic [9:0]            intake_blue,
  output logic [4:0]            intake_clipped,
  output logic [7:0]            intake_bin_x,
  output logic [7:0]            intake_bin_y,
  output logic                  intake_error,
  output logic [7:0]            intake_count,

  output logic                  bin_error_event,
  output logic                  idle,
  output logic                  commit_idle
);

  // Reserved bits 95:87 are dropped at the port
  localparam int WORD_WIDTH = CAND_EMPTY + 1;

  logic                  ready_q;
  logic                  push;
  logic                  pop;

  logic                  head_valid_q;
  logic [WORD_WIDTH-1:0] head_q;
  logic                  spare_valid_q;
  logic [WORD_WIDTH-1:0] spare_q;
  logic                  head_free;
  logic                  head_load;
  logic                  head_clk;
  logic                  spare_clk;
  logic                  head_valid_next;
  logic                  spare_valid_next;
  logic                  spare_load;

  logic [7:0]            head_bin_x;
  logic [7:0]            head_bin_y;
  logic                  head_last;
  logic                  head_empty;

  logic                  bin_open_q;
  logic                  closing_q;
  logic [7:0]            open_bin_x_q;
  logic [7:0]            open_bin_y_q;
  logic [7:0]            count_q;
  logic                  same_bin;
  logic [7:0]            count_base;
  logic [7:0]            count_increment;
  logic                  bin_open_next;

  logic                  open_clk;
  logic                  out_valid_q;
  logic                  out_clk;
  logic                  out_load;
  logic                  close_last;
  logic                  close_error;
  logic                  take_word;
  logic                  take_empty;
  logic                  take_candidate;
  logic                  emit;
  logic                  ready_next;

  logic                  hold_seen_q;
  logic                  port_open_q;
  logic                  port_fresh_q;
  logic [7:0]            port_bin_x_q;
  logic [7:0]            port_bin_y_q;
  logic                  port_new_bin;
  logic                  push_fresh;
  logic                  port_open_next;
  logic                  port_fresh_next;
  logic                  head_fresh_q;
  logic                  spare_fresh_q;
  logic                  head_fresh_next;
  logic                  spare_fresh_next;

  // Accept into the skid buffer
  assign cand_ready = ready_q & rst_n;
  assign push = cand_valid & cand_ready;

  assign head_free = ~head_valid_q | pop;
  assign head_valid_next = head_free ? (spare_valid_q | push) : 1'b1;
  assign spare_valid_next = head_free ? (spare_valid_q & push) : (spare_valid_q | push);
  assign spare_load = push & (spare_valid_q | ~head_free);
  assign head_load = head_free & (spare_valid_q | push);

  // Follow the bins in the order that the port takes their words
  // A word belongs to the settings before a commit unless it opens a bin at the port after cand_ready has seen the hold.
  // Such a fresh word, possible only when its index closes an open bin, waits in the buffer until the commit is done.
  assign port_new_bin = ~port_open_q | (cand_data[CAND_BIN_X+:8] != port_bin_x_q) | (cand_data[CAND_BIN_Y+:8] != port_bin_y_q);
  assign push_fresh = port_new_bin ? hold_seen_q : port_fresh_q;
  assign port_open_next = push ? ~cand_data[CAND_LAST] & ~cand_data[CAND_EMPTY] : port_open_q;
  assign port_fresh_next = push ? push_fresh : port_fresh_q;
  assign head_fresh_next = head_load ? (spare_valid_q ? spare_fresh_q : push_fresh) : head_fresh_q;
  assign spare_fresh_next = spare_load ? push_fresh : spare_fresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
      hold_seen_q <= 1'b0;
      port_open_q <= 1'b0;
      port_fresh_q <= 1'b0;
      head_fresh_q <= 1'b0;
      spare_fresh_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      spare_valid_q <= spare_valid_next;
      ready_q <= ready_next;
      hold_seen_q <= hold;
      port_open_q <= port_open_next;
      // Clear the fresh marks once the commit is done, since its words then belong to the live settings
      port_fresh_q <= port_fresh_next & hold;
      head_fresh_q <= head_fresh_next & hold;
      spare_fresh_q <= spare_fresh_next & hold;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      port_bin_x_q <= cand_data[CAND_BIN_X+:8];
      port_bin_y_q <= cand_data[CAND_BIN_Y+:8];
    end
  end

  clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= spare_valid_q ? spare_q : cand_data[WORD_WIDTH-1:0];
  end

  clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_load),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_q <= cand_data[WORD_WIDTH-1:0];
  end

  // Decode the head word
  assign head_bin_x = head_q[CAND_BIN_X+:8];
  assign head_bin_y = head_q[CAND_BIN_Y+:8];
  assign head_last = head_q[CAND_LAST];
  assign head_empty = head_q[CAND_EMPTY];

  assign same_bin = (head_bin_x == open_bin_x_q) && (head_bin_y == open_bin_y_q);
  assign count_base = bin_open_q ? count_q : 8'd0;
  assign count_increment = (count_base == 8'hff) ? count_base : count_base + 8'd1;

  // Frame the bins
  assign out_load = ~out_valid_q | intake_ready;
  assign close_last = out_load & closing_q;
  assign close_error = out_load & ~closing_q & head_valid_q & bin_open_q & ~same_bin;
  assign take_word = out_load & ~closing_q & head_valid_q & (bin_open_q ? same_bin : ~(hold & head_fresh_q));
  assign take_empty = take_word & head_empty;
  assign take_candidate = take_word & ~head_empty;
  assign emit = close_last | close_error | take_word;
  assign pop = take_word;

  assign bin_open_next = take_candidate | (bin_open_q & ~close_last & ~close_error & ~take_empty);

  // Take no word of a new bin while hold is high
  // The port judges the boundary on the words that it has taken, including the one that moves at this edge.
  assign ready_next = ~spare_valid_next & ~(hold & ~(port_open_next & ~port_fresh_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_open_q <= 1'b0;
      closing_q <= 1'b0;
      bin_error_event <= 1'b0;
    end else begin
      bin_open_q <= bin_open_next;
      closing_q <= take_candidate ? head_last : (closing_q & ~close_last);
      bin_error_event <= close_error;
    end
  end

  clock_gate u_open_gate (
    .clk        (clk),
    .enable     (take_candidate),
    .test_enable(scan_en),
    .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk) begin
    open_bin_x_q <= head_bin_x;
    open_bin_y_q <= head_bin_y;
    count_q <= count_increment;
  end

  // Load the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else if (out_load) begin
      out_valid_q <= emit;
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (emit),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    intake_end <= ~take_candidate;
    intake_pos_x <= head_q[CAND_POS_X+:9];
    intake_pos_y <= head_q[CAND_POS_Y+:9];
    intake_depth <= head_q[CAND_DEPTH+:16];
    intake_red <= head_q[CAND_RED+:10];
    intake_green <= head_q[CAND_GREEN+:10];
    intake_blue <= head_q[CAND_BLUE+:10];
    intake_clipped <= head_q[CAND_CLIPPED+:5];
    intake_bin_x <= take_word ? head_bin_x : open_bin_x_q;
    intake_bin_y <= take_word ? head_bin_y : open_bin_y_q;
    intake_error <= close_error;
    intake_count <= take_candidate ? count_increment : count_base;
  end

  assign intake_valid = out_valid_q & rst_n;

  // Report idle with no word in the block
  assign idle = ~bin_open_q & ~out_valid_q & ~head_valid_q;

  // Report idle for the commit with no word of the old settings in the block or at the port
  assign commit_idle = ~bin_open_q & ~out_valid_q & ~(head_valid_q & ~head_fresh_q) & ~(spare_valid_q & ~spare_fresh_q) & ~push;

endmodule
