// Reader port registers and the per-bank grant of reads, row writes and frees.
module acc_sched (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,                     // asynchronous, for the ready flops only
  input  logic ports_open,

  // READER PORTS
  input  logic [acc_pkg::PORTS-1:0] req_valid,
  output logic [acc_pkg::PORTS-1:0] req_ready,
  input  logic [acc_pkg::PORTS-1:0][6:0] req_batch,
  input  logic [acc_pkg::PORTS-1:0][4:0] req_attr,
  input  logic [acc_pkg::PORTS-1:0][2:0] req_vertex,

  // PORT STATE FOR THE FREE QUEUE
  output logic [acc_pkg::PORTS-1:0][1:0] port_queued,
  output logic [acc_pkg::PORTS-1:0] port_grant,

  // WRITE AND FREE DEMAND
  input  logic [acc_pkg::BANKS-1:0] wr_demand,
  input  logic [acc_pkg::BANKS-1:0] free_valid,
  input  logic [acc_pkg::BANKS-1:0][7:0] free_index,
  input  logic [acc_pkg::BANKS-1:0] free_more,
  output logic [acc_pkg::BANKS-1:0] free_take,

  // GRANTS
  output logic [acc_pkg::BANKS-1:0] gnt_read,
  output logic [acc_pkg::BANKS-1:0] gnt_write,
  output logic [acc_pkg::BANKS-1:0] gnt_free,
  output logic [acc_pkg::BANKS-1:0][1:0] gnt_port,
  output logic [acc_pkg::BANKS-1:0][7:0] gnt_index,
  output logic [acc_pkg::BANKS-1:0] gnt_attr_odd,
  output logic [acc_pkg::BANKS-1:0][2:0] gnt_vertex
);

  localparam int BANKS = acc_pkg::BANKS;
  localparam int PORTS = acc_pkg::PORTS;
  localparam int WAIT_LIMIT = 8;

  // PORT BUFFERS
  logic [PORTS-1:0] head_valid;
  logic [PORTS-1:0][14:0] head_req;            // batch, attr, vertex
  logic [PORTS-1:0] skid_valid;
  logic [PORTS-1:0][14:0] skid_req;
  logic [PORTS-1:0] push;

  // BANK STATE
  logic [BANKS-1:0][1:0] last_port;
  logic [BANKS-1:0][3:0] wait_count;
  logic [BANKS-1:0] last_write_freed;

  // DECISIONS
  logic [BANKS-1:0][PORTS-1:0] want;
  logic [BANKS-1:0] pick_valid;
  logic [BANKS-1:0][1:0] pick;
  logic [BANKS-1:0] write_side;
  logic [BANKS-1:0] do_write;
  logic [BANKS-1:0] do_free;
  logic [BANKS-1:0] do_read;
  logic [BANKS-1:0] free_blocked;
  logic [BANKS-1:0] keep_waiting;

  assign push = req_valid & req_ready;

  // REQUESTS PER BANK
  for (genvar k = 0; k < BANKS; k++) begin : g_want
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign want[k][p] = head_valid[p] && (head_req[p][10:8] == 3'(k));
    end
  end

  // ROUND ROBIN AFTER THE LAST GRANTED PORT
  for (genvar k = 0; k < BANKS; k++) begin : g_pick
    always_comb begin
      pick_valid[k] = 1'b0;
      pick[k] = '0;
      for (int i = PORTS; i >= 1; i--) begin
        if (want[k][2'(last_port[k] + 2'(i))]) begin
          pick_valid[k] = 1'b1;
          pick[k] = 2'(last_port[k] + 2'(i));
        end
      end
    end
  end

  // BANK GRANT
  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      write_side[k] = wr_demand[k] | free_valid[k];
      do_write[k] = write_side[k] && (!pick_valid[k] || (wait_count[k] >= 4'(WAIT_LIMIT)));
      do_free[k] = do_write[k] && free_valid[k] && !last_write_freed[k];
      do_read[k] = pick_valid[k] && !do_write[k];
      free_blocked[k] = free_valid[k] && last_write_freed[k];
      keep_waiting[k] = free_valid[k] && (free_blocked[k] || free_more[k]);
    end
  end

  assign free_take = do_free;

  // PORT GRANTS
  // The banks' write demand arrives last, from up to 470 um away. It meets the earlier terms of each
  // port's grant in a module of its own, and the grant then selects between next port states formed
  // without it.
  logic [PORTS-1:0] grant_sure;                // whatever the bank's write demand
  logic [PORTS-1:0][BANKS-1:0] grant_unless_write;

  always_comb begin
    grant_sure = '0;
    grant_unless_write = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < BANKS; k++) begin
        if (pick_valid[k] && (pick[k] == 2'(p))) begin
          if (wait_count[k] < 4'(WAIT_LIMIT)) begin
            grant_sure[p] = 1'b1;
          end else begin
            grant_unless_write[p][k] = !free_valid[k];
          end
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_grant_port
    acc_late_merge #(.WIDTH(BANKS)) u_grant (
      .sure   (grant_sure[p]),
      .enable (1'b1),
      .select (grant_unless_write[p]),
      .flag   (~wr_demand),
      .grant  (port_grant[p])
    );
  end

  // The free queue takes the requests before this cycle's grant, and counts the grant a cycle later.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_queued[p] = {1'b0, head_valid[p]} + {1'b0, skid_valid[p]} + {1'b0, push[p]};
    end
  end

  // NEXT PORT STATE FOR BOTH GRANT VALUES
  typedef struct packed {
    logic head_valid;
    logic skid_valid;
    logic [14:0] head_req;
    logic [14:0] skid_req;
    logic ready;
  } port_state_t;

  port_state_t [PORTS-1:0][1:0] port_next;     // by grant
  port_state_t [PORTS-1:0] port_state;
  logic granted;
  logic [1:0] held_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int g = 0; g < 2; g++) begin
        granted = 1'(g);

        port_next[p][g].head_valid = head_valid[p];
        port_next[p][g].skid_valid = skid_valid[p];
        if (!rst_n) begin
          port_next[p][g].head_valid = 1'b0;
          port_next[p][g].skid_valid = 1'b0;
        end else if (granted) begin
          if (skid_valid[p]) begin
            port_next[p][g].head_valid = 1'b1;
            port_next[p][g].skid_valid = push[p];
          end else begin
            port_next[p][g].head_valid = push[p];
          end
        end else if (push[p]) begin
          if (head_valid[p]) begin
            port_next[p][g].skid_valid = 1'b1;
          end else begin
            port_next[p][g].head_valid = 1'b1;
          end
        end

        port_next[p][g].head_req = head_req[p];
        if (granted && skid_valid[p]) begin
          port_next[p][g].head_req = skid_req[p];
        end else if (push[p] && (granted || !head_valid[p])) begin
          port_next[p][g].head_req = {req_batch[p], req_attr[p], req_vertex[p]};
        end

        port_next[p][g].skid_req = skid_req[p];
        if (push[p] && head_valid[p] && (!granted || skid_valid[p])) begin
          port_next[p][g].skid_req = {req_batch[p], req_attr[p], req_vertex[p]};
        end

        held_next = port_queued[p] - {1'b0, granted};
        port_next[p][g].ready = ports_open && rst_n && (held_next <= 2'd1);
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port_next
    acc_late_mux #(.WIDTH($bits(port_state_t))) u_port_next (
      .select     (port_grant[p]),
      .when_set   (port_next[p][1]),
      .when_clear (port_next[p][0]),
      .out        (port_state[p])
    );
  end

  // PORT BUFFERS
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      head_valid[p] <= port_state[p].head_valid;
      skid_valid[p] <= port_state[p].skid_valid;
      head_req[p] <= port_state[p].head_req;
      skid_req[p] <= port_state[p].skid_req;
    end
  end

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      req_ready <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        req_ready[p] <= port_state[p].ready;
      end
    end
  end

  // BANK STATE
  // Queued frees have all waited, so a write grant keeps the wait count while one that is
  // ready remains behind it or was held back by the alternation. They then drain at one every
  // second cycle instead of one every ten under full read load. A new free cannot prolong this,
  // because it counts the starved reads ahead of it and is not ready until they are granted.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_n) begin
        last_port[k] <= '0;
        wait_count[k] <= '0;
        last_write_freed[k] <= 1'b0;
      end else begin
        if (do_read[k]) begin
          last_port[k] <= pick[k];
        end

        if (do_write[k]) begin
          last_write_freed[k] <= do_free[k];
        end

        if (do_write[k] && !keep_waiting[k]) begin
          wait_count[k] <= '0;
        end else if (write_side[k] && !do_write[k] && (wait_count[k] < 4'(WAIT_LIMIT))) begin
          wait_count[k] <= wait_count[k] + 1'b1;
        end else if (!write_side[k]) begin
          wait_count[k] <= '0;
        end
      end
    end
  end

  // GRANT REGISTERS
  for (genvar k = 0; k < BANKS; k++) begin : g_grant
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0] picked;                       // bank bits are implied by the grant
    /* verilator lint_on UNUSEDSIGNAL */

    assign picked = head_req[pick[k]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gnt_read[k] <= 1'b0;
        gnt_write[k] <= 1'b0;
        gnt_free[k] <= 1'b0;
      end else begin
        gnt_read[k] <= do_read[k];
        gnt_write[k] <= do_write[k];
        gnt_free[k] <= do_free[k];
      end

      gnt_port[k] <= pick[k];
      gnt_attr_odd[k] <= picked[3];
      gnt_vertex[k] <= picked[2:0];
      if (do_free[k]) begin
        gnt_index[k] <= free_index[k];
      end else begin
        gnt_index[k] <= {picked[14:11], picked[7:4]};
      end
    end
  end

endmodule
