// North port buffer, slot order check and ingest bus register for the banks.
module acc_ingest #(
  parameter int BATCH = acc_pkg::BATCH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_rst_n,                     // asynchronous, for the ready flop only
  input  logic ports_open,

  // NORTH PORT
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [6:0] ing_batch,
  input  logic [3:0] ing_pair,
  input  logic [255:0] ing_data,

  // CTRL FROM THE REGISTER FILE
  input  logic ctrl_compress,
  input  logic ctrl_provoking_last,

  // HOLD CONDITIONS
  input  logic [acc_pkg::BANKS-1:0] buf_ready,
  input  logic [acc_pkg::BANKS-1:0] run_free,

  // FREES NOT YET IN EFFECT
  input  logic free_push,                      // transfer at the free port
  input  logic [10:0] free_tag,
  input  logic [1:0] free_port_valid,
  input  logic [1:0][10:0] free_port_tag,
  input  logic [acc_pkg::BANKS-1:0][2:0] free_queue_fill,
  input  logic [acc_pkg::BANKS-1:0][acc_pkg::FREE_DEPTH-1:0][7:0] free_queue_index,

  // INGEST BUS
  output logic [acc_pkg::BANKS-1:0] bus_valid,
  output logic [acc_pkg::BANKS-1:0] bus_first,
  output logic [acc_pkg::BANKS-1:0] bus_abort,
  output logic [1:0] half_load,                // a beat for one of the banks of half h, as |bus_valid[4h+:4]
  output logic [7:0] bus_index,                // for the bus registers of the halves
  output logic [255:0] bus_data,
  output logic bus_compress,
  output logic bus_provoking_last,

  // EVENTS
  output logic ev_beat,
  output logic ev_order
);

  localparam int BANKS = acc_pkg::BANKS;
  localparam int DEPTH = acc_pkg::FREE_DEPTH;
  localparam int SPACE_W = $clog2(BATCH);
  localparam int COUNT_W = $clog2(BATCH + 1);

  // PORT BUFFER
  logic head_valid;
  logic [6:0] head_batch;
  logic [3:0] head_pair;
  logic [BANKS-1:0] head_select;               // one-hot head_batch[2:0]
  logic skid_valid;
  logic [6:0] skid_batch;
  logic [3:0] skid_pair;
  logic [1:0][255:0] entry_data;
  logic write_pointer;
  logic read_pointer;
  logic read_pointer_last;

  // SLOT BEING FILLED
  logic slot_active;
  logic [10:0] slot_tag;
  logic [2:0] slot_bank;
  logic [COUNT_W-1:0] slot_beats;

  // FIRST-BEAT SPACING PER BANK
  logic [BANKS-1:0][SPACE_W-1:0] spacing;
  logic [BANKS-1:0] spaced;                    // spacing is zero

  // FREE COPIES
  logic [1:0] recent_valid;                    // frees accepted one and two cycles before
  logic [1:0][10:0] recent_tag;
  logic [BANKS-1:0][DEPTH-1:0] queue_valid;
  logic [1:0] port_relay_valid;
  logic [1:0][10:0] port_relay_tag;
  logic [BANKS-1:0][DEPTH-1:0] queue_relay_valid;
  logic [BANKS-1:0][DEPTH-1:0][7:0] queue_relay_index;
  logic [1:0] port_copy_valid;
  logic [1:0][10:0] port_copy_tag;
  logic [BANKS-1:0][DEPTH-1:0] queue_copy_valid;
  logic [BANKS-1:0][DEPTH-1:0][7:0] queue_copy_index;
  logic [DEPTH-1:0] head_queue_valid;
  logic [DEPTH-1:0][7:0] head_queue_index;
  logic free_pending;

  logic ctrl_compress_q;
  logic ctrl_provoking_last_q;
  logic slot_compress;
  logic slot_provoking_last;
  logic [7:0] beat_index;

  logic push;
  logic pop;
  logic [2:0] head_bank;
  logic same_slot;
  logic order_break;
  logic [BANKS-1:0] take;                      // the head leaves for bank k
  logic full;
  logic [COUNT_W-1:0] beats_next;

  assign push = ing_valid & ing_ready;
  assign head_bank = head_batch[2:0];

  // BEAT CLASSIFICATION
  assign same_slot = slot_active & ({head_batch, head_pair} == slot_tag);
  assign order_break = head_valid & slot_active & !same_slot;

  for (genvar k = 0; k < BANKS; k++) begin : g_queue
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      assign queue_valid[k][e] = (3'(e) < free_queue_fill[k]);
    end
  end

  // PENDING FREES
  // The free queue sits at the south edge, too far away to be compared with the head in the cycle
  // that pops it. The head is compared instead with a copy of the port buffer and the queues from
  // two cycles before and with the frees accepted in the two cycles since. A free granted in the
  // last two cycles is still in the copy, so a first beat may wait longer than it must, never
  // shorter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
      port_relay_valid <= '0;
      queue_relay_valid <= '0;
      port_copy_valid <= '0;
      queue_copy_valid <= '0;
    end else begin
      recent_valid <= {recent_valid[0], free_push};
      port_relay_valid <= free_port_valid;
      queue_relay_valid <= queue_valid;
      port_copy_valid <= port_relay_valid;
      queue_copy_valid <= queue_relay_valid;
    end
    recent_tag <= {recent_tag[0], free_tag};
    port_relay_tag <= free_port_tag;
    queue_relay_index <= free_queue_index;
    port_copy_tag <= port_relay_tag;
    queue_copy_index <= queue_relay_index;
  end

  always_comb begin
    head_queue_valid = '0;
    head_queue_index = '0;
    for (int k = 0; k < BANKS; k++) begin
      if (head_select[k]) begin
        head_queue_valid = head_queue_valid | queue_copy_valid[k];
        head_queue_index = head_queue_index | queue_copy_index[k];
      end
    end
  end

  always_comb begin
    free_pending = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (recent_valid[i] && (recent_tag[i] == {head_batch, head_pair})) begin
        free_pending = 1'b1;
      end
      if (port_copy_valid[i] && (port_copy_tag[i] == {head_batch, head_pair})) begin
        free_pending = 1'b1;
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      if (head_queue_valid[e] && (head_queue_index[e] == {head_batch[6:3], head_pair})) begin
        free_pending = 1'b1;
      end
    end
  end

  // FIRST-BEAT HOLD
  // The banks' ready flags arrive last, u_bank7/buf_ready after about 540 um of wire. They meet the
  // earlier terms of the pop and of each take in modules of their own, and the pop and the takes
  // then select between next states formed without them, so that no flag enters deeper logic.
  logic [BANKS-1:0] bank_open;                 // the head's bank has a run and is spaced
  logic [BANKS-1:0] continue_bank;             // the head continues its slot there
  logic open_head;                             // the head may start a slot, given its bank's flags

  assign bank_open = head_select & run_free & spaced;
  assign continue_bank = {BANKS{head_valid & same_slot}} & head_select;
  assign open_head = head_valid & !free_pending;

  acc_late_merge #(.WIDTH(BANKS)) u_pop (
    .sure   (|continue_bank),
    .enable (open_head),
    .select (bank_open),
    .flag   (buf_ready),
    .grant  (pop)
  );

  for (genvar k = 0; k < BANKS; k++) begin : g_take
    acc_late_merge #(.WIDTH(1)) u_take (
      .sure   (continue_bank[k]),
      .enable (open_head & bank_open[k]),
      .select (1'b1),
      .flag   (buf_ready[k]),
      .grant  (take[k])
    );
  end

  assign beats_next = same_slot ? slot_beats + 1'b1 : COUNT_W'(1);
  assign full = head_valid & skid_valid;

  // NEXT PORT STATE FOR BOTH POP VALUES
  typedef struct packed {
    logic head_valid;
    logic skid_valid;
    logic [6:0] head_batch;
    logic [3:0] head_pair;
    logic [BANKS-1:0] head_select;
    logic [6:0] skid_batch;
    logic [3:0] skid_pair;
    logic read_pointer;
    logic ready;
    logic slot_active;
    logic [COUNT_W-1:0] slot_beats;
    logic [10:0] slot_tag;
    logic [2:0] slot_bank;
    logic slot_compress;
    logic slot_provoking_last;
  } port_state_t;

  port_state_t [1:0] port_next;                // by pop
  port_state_t port_work;
  port_state_t port_state;
  logic popped;
  logic [1:0] held_next;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      popped = 1'(g);

      port_work.head_valid = head_valid;
      port_work.skid_valid = skid_valid;
      if (!rst_n) begin
        port_work.head_valid = 1'b0;
        port_work.skid_valid = 1'b0;
      end else if (popped) begin
        if (skid_valid) begin
          port_work.head_valid = 1'b1;
          port_work.skid_valid = push;
        end else begin
          port_work.head_valid = push;
        end
      end else if (push) begin
        if (head_valid) begin
          port_work.skid_valid = 1'b1;
        end else begin
          port_work.head_valid = 1'b1;
        end
      end

      port_work.head_batch = head_batch;
      port_work.head_pair = head_pair;
      port_work.head_select = head_select;
      if (popped && skid_valid) begin
        port_work.head_batch = skid_batch;
        port_work.head_pair = skid_pair;
        for (int k = 0; k < BANKS; k++) begin
          port_work.head_select[k] = (skid_batch[2:0] == 3'(k));
        end
      end else if (push && (popped || !head_valid)) begin
        port_work.head_batch = ing_batch;
        port_work.head_pair = ing_pair;
        for (int k = 0; k < BANKS; k++) begin
          port_work.head_select[k] = (ing_batch[2:0] == 3'(k));
        end
      end

      port_work.skid_batch = skid_batch;
      port_work.skid_pair = skid_pair;
      if (push && head_valid && (!popped || skid_valid)) begin
        port_work.skid_batch = ing_batch;
        port_work.skid_pair = ing_pair;
      end

      port_work.read_pointer = rst_n & (read_pointer ^ popped);

      held_next = {1'b0, head_valid} + {1'b0, skid_valid} + {1'b0, push} - {1'b0, popped};
      port_work.ready = ports_open & rst_n & (held_next <= 2'd1);

      port_work.slot_active = slot_active;
      port_work.slot_beats = slot_beats;
      if (!rst_n) begin
        port_work.slot_active = 1'b0;
        port_work.slot_beats = '0;
      end else if (popped) begin
        port_work.slot_active = (beats_next < COUNT_W'(BATCH));
        port_work.slot_beats = beats_next;
      end else if (order_break) begin
        port_work.slot_active = 1'b0;
      end

      port_work.slot_tag = popped ? {head_batch, head_pair} : slot_tag;
      port_work.slot_bank = popped ? head_bank : slot_bank;
      port_work.slot_compress = (popped && !same_slot) ? ctrl_compress_q : slot_compress;
      port_work.slot_provoking_last = (popped && !same_slot) ? ctrl_provoking_last_q : slot_provoking_last;

      port_next[g] = port_work;
    end
  end

  acc_late_mux #(.WIDTH($bits(port_state_t))) u_port_next (
    .select     (pop),
    .when_set   (port_next[1]),
    .when_clear (port_next[0]),
    .out        (port_state)
  );

  // PORT BUFFER
  always_ff @(posedge clk) begin
    head_valid <= port_state.head_valid;
    skid_valid <= port_state.skid_valid;
    head_batch <= port_state.head_batch;
    head_pair <= port_state.head_pair;
    head_select <= port_state.head_select;
    skid_batch <= port_state.skid_batch;
    skid_pair <= port_state.skid_pair;
  end

  // DATA ENTRIES
  // The data sits in two entries with pointers, so that its load enables come from flops and not
  // from the hold decision. A free entry loads the port data every cycle and keeps it with a push.
  // A popped entry is not reloaded before the next cycle, in which the bus register takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
    end else if (push) begin
      write_pointer <= !write_pointer;
    end
    read_pointer <= port_state.read_pointer;
    read_pointer_last <= read_pointer;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!full && (write_pointer == 1'(i))) begin
        entry_data[i] <= ing_data;
      end
    end
  end

  // READY
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= port_state.ready;
    end
  end

  // SLOT TRACKING
  always_ff @(posedge clk) begin
    slot_active <= port_state.slot_active;
    slot_beats <= port_state.slot_beats;
    slot_tag <= port_state.slot_tag;
    slot_bank <= port_state.slot_bank;
    slot_compress <= port_state.slot_compress;
    slot_provoking_last <= port_state.slot_provoking_last;
  end

  // NEXT BANK STATE FOR BOTH TAKE VALUES
  // Consecutive first beats to one bank stay BATCH cycles apart, as after an interrupted slot,
  // so that the allocator status and the bank's buffer count have caught up with the last claim.
  typedef struct packed {
    logic bus_valid;
    logic bus_first;
    logic [SPACE_W-1:0] spacing;
    logic spaced;
  } bank_state_t;

  bank_state_t [BANKS-1:0][1:0] bank_next;     // by take
  bank_state_t [BANKS-1:0] bank_state;
  logic taken;

  always_comb begin
    for (int k = 0; k < BANKS; k++) begin
      for (int g = 0; g < 2; g++) begin
        taken = 1'(g);
        bank_next[k][g].bus_valid = rst_n & taken;
        bank_next[k][g].bus_first = rst_n & taken & !same_slot;
        bank_next[k][g].spacing = spacing[k];
        bank_next[k][g].spaced = spaced[k];
        if (!rst_n) begin
          bank_next[k][g].spacing = '0;
          bank_next[k][g].spaced = 1'b1;
        end else if (taken && !same_slot) begin
          bank_next[k][g].spacing = SPACE_W'(BATCH - 1);
          bank_next[k][g].spaced = 1'b0;
        end else if (!spaced[k]) begin
          bank_next[k][g].spacing = spacing[k] - 1'b1;
          bank_next[k][g].spaced = (spacing[k] == SPACE_W'(1));
        end
      end
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_bank_next
    acc_late_mux #(.WIDTH($bits(bank_state_t))) u_bank_next (
      .select     (take[k]),
      .when_set   (bank_next[k][1]),
      .when_clear (bank_next[k][0]),
      .out        (bank_state[k])
    );
  end

  // LOAD FLAGS OF THE HALVES
  // Each half's bus register loads with a beat for one of its four banks. The flag is a register of
  // its own, set when the half takes the head beat, so that no gate stands between it and the
  // buffers that carry it to the register's flops. Its grant has the form of the takes.
  logic [1:0] half_take;

  for (genvar h = 0; h < 2; h++) begin : g_half_take
    acc_late_merge #(.WIDTH(4)) u_half_take (
      .sure   (|continue_bank[4*h+:4]),
      .enable (open_head),
      .select (bank_open[4*h+:4]),
      .flag   (buf_ready[4*h+:4]),
      .grant  (half_take[h])
    );
  end

  always_ff @(posedge clk) begin
    half_load <= {2{rst_n}} & half_take;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      spacing[k] <= bank_state[k].spacing;
      spaced[k] <= bank_state[k].spaced;
      bus_valid[k] <= bank_state[k].bus_valid;
      bus_first[k] <= bank_state[k].bus_first;
    end
  end

  // CTRL COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_compress_q <= 1'b1;
      ctrl_provoking_last_q <= 1'b0;
    end else begin
      ctrl_compress_q <= ctrl_compress;
      ctrl_provoking_last_q <= ctrl_provoking_last;
    end
  end

  // INGEST BUS
  // The beat flags leave here for a transport register next to each bank. Index, data and CTRL
  // take their extra cycle here and in the bus register of each half of the row, so that they
  // reach the banks with the flags.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (!rst_n) begin
        bus_abort[k] <= 1'b0;
      end else begin
        bus_abort[k] <= order_break && (slot_bank == 3'(k));
      end
    end
  end


  always_ff @(posedge clk) begin
    beat_index <= {head_batch[6:3], head_pair};
  end

  assign bus_index = beat_index;
  assign bus_data = entry_data[read_pointer_last];
  assign bus_compress = slot_compress;
  assign bus_provoking_last = slot_provoking_last;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_beat <= 1'b0;
      ev_order <= 1'b0;
    end else begin
      ev_beat <= push;
      ev_order <= order_break;
    end
  end

endmodule
