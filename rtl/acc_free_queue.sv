// Free port buffer and the per-bank free queues with their port order counts.
module acc_free_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,                     // asynchronous, for the ready flop only
  input  logic ports_open,

  // FREE PORT
  input  logic free_valid,
  output logic free_ready,
  input  logic [6:0] free_batch,
  input  logic [3:0] free_pair,

  // READER PORT STATE
  input  logic [acc_pkg::PORTS-1:0][1:0] port_queued,  // requests before this cycle's grants
  input  logic [acc_pkg::PORTS-1:0] port_grant,

  // QUEUE CONTENTS FOR THE INGEST HOLD
  output logic [1:0] port_valid,
  output logic [1:0][10:0] port_tag,
  output logic [acc_pkg::BANKS-1:0][2:0] queue_fill,
  output logic [acc_pkg::BANKS-1:0][acc_pkg::FREE_DEPTH-1:0][7:0] queue_index,

  // QUEUE HEADS
  output logic [acc_pkg::BANKS-1:0] head_valid,
  output logic [acc_pkg::BANKS-1:0][7:0] head_index,
  output logic [acc_pkg::BANKS-1:0] head_more,
  input  logic [acc_pkg::BANKS-1:0] take
);

  localparam int BANKS = acc_pkg::BANKS;
  localparam int PORTS = acc_pkg::PORTS;
  localparam int DEPTH = acc_pkg::FREE_DEPTH;

  // One two-bit count per reader port: requests that port held when the free was accepted,
  // less the port's grants since. Each grant is counted in the cycle after it, from a register
  // beside the scheduler, so the counts do not wait for the banks' write demand (run top-11 missed
  // setup by 969 ps from u_bank7/wr_demand through the scheduler to the counts). A count taken
  // at acceptance therefore still includes that cycle's grant, and every count reaches zero one
  // cycle later than the grants alone would allow.
  function automatic logic [2*PORTS-1:0] count_down(input logic [2*PORTS-1:0] counts,
                                                    input logic [PORTS-1:0] grant);
    logic [2*PORTS-1:0] result;
    for (int p = 0; p < PORTS; p++) begin
      result[2*p +: 2] = counts[2*p +: 2];
      if (grant[p] && (counts[2*p +: 2] != 2'd0)) begin
        result[2*p +: 2] = counts[2*p +: 2] - 2'd1;
      end
    end
    return result;
  endfunction

  // PORT BUFFER
  logic in_head_valid;
  logic [10:0] in_head_tag;
  logic [2*PORTS-1:0] in_head_counts;
  logic in_skid_valid;
  logic [10:0] in_skid_tag;
  logic [2*PORTS-1:0] in_skid_counts;

  // BANK QUEUES
  logic [BANKS-1:0][2:0] fill;
  logic [BANKS-1:0][DEPTH-1:0][7:0] entry_index;
  logic [BANKS-1:0][DEPTH-1:0][2*PORTS-1:0] entry_counts;

  logic push;
  logic [2:0] in_bank;
  logic move;
  logic [1:0] count_next;
  logic [2*PORTS-1:0] accept_counts;
  logic [PORTS-1:0] counted_grant;

  assign push = free_valid & free_ready;
  assign in_bank = in_head_tag[6:4];
  assign move = in_head_valid && (fill[in_bank] < 3'(DEPTH));

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      accept_counts[2*p +: 2] = port_queued[p];
    end
  end

  always_ff @(posedge clk) begin
    counted_grant <= port_grant;
  end

  // PORT BUFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_head_valid <= 1'b0;
      in_skid_valid <= 1'b0;
    end else if (move) begin
      if (in_skid_valid) begin
        in_head_valid <= 1'b1;
        in_skid_valid <= push;
      end else begin
        in_head_valid <= push;
      end
    end else if (push) begin
      if (in_head_valid) begin
        in_skid_valid <= 1'b1;
      end else begin
        in_head_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move && in_skid_valid) begin
      in_head_tag <= in_skid_tag;
      in_head_counts <= count_down(in_skid_counts, counted_grant);
    end else if (push && (move || !in_head_valid)) begin
      in_head_tag <= {free_batch, free_pair};
      in_head_counts <= accept_counts;
    end else begin
      in_head_counts <= count_down(in_head_counts, counted_grant);
    end

    if (push && in_head_valid && (!move || in_skid_valid)) begin
      in_skid_tag <= {free_batch, free_pair};
      in_skid_counts <= accept_counts;
    end else begin
      in_skid_counts <= count_down(in_skid_counts, counted_grant);
    end
  end

  always_comb begin
    count_next = {1'b0, in_head_valid} + {1'b0, in_skid_valid} + {1'b0, push} - {1'b0, move};
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      free_ready <= 1'b0;
    end else begin
      free_ready <= ports_open & rst_n & (count_next <= 2'd1);
    end
  end

  // BANK QUEUES
  logic [BANKS-1:0][2:0] kept;
  logic [BANKS-1:0] add;

  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign kept[k] = fill[k] - {2'b00, take[k]};
    assign add[k] = move && (in_bank == 3'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[k] <= '0;
      end else begin
        fill[k] <= kept[k] + {2'b00, add[k]};
      end
    end

    // Entries move one place toward the head when the head is taken. The take comes late from
    // the scheduler, so each entry's next value is formed for both outcomes and the take
    // selects between them last. A taken head leaves fill - 1 entries, so the new free goes to
    // place fill - 1 then, and to place fill otherwise.
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      localparam int ABOVE = (e < DEPTH - 1) ? e + 1 : e;  // the last place keeps its entry
      logic [7:0] index_if_kept;
      logic [7:0] index_if_taken;
      logic [2*PORTS-1:0] counts_if_kept;
      logic [2*PORTS-1:0] counts_if_taken;
      logic [8+2*PORTS-1:0] entry_next;

      always_comb begin
        if (add[k] && (fill[k] == 3'(e))) begin
          index_if_kept = {in_head_tag[10:7], in_head_tag[3:0]};
          counts_if_kept = count_down(in_head_counts, counted_grant);
        end else begin
          index_if_kept = entry_index[k][e];
          counts_if_kept = count_down(entry_counts[k][e], counted_grant);
        end
        if (add[k] && (fill[k] == 3'(e + 1))) begin
          index_if_taken = {in_head_tag[10:7], in_head_tag[3:0]};
          counts_if_taken = count_down(in_head_counts, counted_grant);
        end else begin
          index_if_taken = entry_index[k][ABOVE];
          counts_if_taken = count_down(entry_counts[k][ABOVE], counted_grant);
        end
      end

      acc_late_mux #(.WIDTH(8 + 2 * PORTS)) u_entry_next (
        .select     (take[k]),
        .when_set   ({index_if_taken, counts_if_taken}),
        .when_clear ({index_if_kept, counts_if_kept}),
        .out        (entry_next)
      );

      always_ff @(posedge clk) begin
        {entry_index[k][e], entry_counts[k][e]} <= entry_next;
      end
    end

    assign head_valid[k] = (fill[k] != '0) && (entry_counts[k][0] == '0);
    assign head_index[k] = entry_index[k][0];
    assign head_more[k] = (fill[k] > 3'd1);
  end

  // QUEUE CONTENTS
  assign port_valid = {in_skid_valid, in_head_valid};
  assign port_tag = {in_skid_tag, in_head_tag};
  assign queue_fill = fill;
  assign queue_index = entry_index;

  // INVARIANTS
`ifndef SYNTHESIS
  // The checks start with the first reset, since registers without one power up anywhere.
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checking && rst_n) begin
      for (int k = 0; k < BANKS; k++) begin
        assert (!take[k] || head_valid[k]) else $error("acc_free_queue: take of an empty queue");
      end
    end
  end
`endif

endmodule
