  // SLOT HISTORY
  // Slot s is {batch, pair} and its bank is s[6:4]. Each successful claim opens a new entry in the slot's ring.
  int claim_head [SLOT_COUNT];
  bit claim_live [SLOT_COUNT][HISTORY];           // claimed and not abandoned
  int claim_first [SLOT_COUNT][HISTORY];          // cycle of the first beat
  int claim_last [SLOT_COUNT][HISTORY];           // cycle of the last beat, NEVER while filling
  int claim_free [SLOT_COUNT][HISTORY];           // cycle of the free, NEVER if none
  int claim_size [SLOT_COUNT][HISTORY];
  int claim_size_alt [SLOT_COUNT][HISTORY];       // size under the other CTRL value while CTRL is changing
  logic [1:0] claim_ctrl [SLOT_COUNT][HISTORY];
  logic [1:0] claim_ctrl_alt [SLOT_COUNT][HISTORY];
  logic [255:0] claim_data [SLOT_COUNT][HISTORY][BATCH];

  // INGEST STREAM
  int fill_slot;
  int fill_count;
  bit fill_claimed;
  int fill_entry;

  // CTRL AS THE CORE SEES IT
  logic [1:0] ctrl_now;                           // bit 1 compress_enable, bit 0 provoking_last
  logic [1:0] ctrl_before;
  bit ctrl_changing;

  // ERROR FLAGS THE DESIGN MUST HAVE SET, AND MAY HAVE SET
  logic [4:0] error_sure;
  logic [4:0] error_maybe;

  // LAST TRANSFERS
  int last_beat_cycle;
  int last_free_cycle;

  // COUNTS SINCE THE LAST CORE RESET
  int beats_total;
  int returns_total [4];
  int reads_total [4];

  // READABLE SLOTS
  int readable [8][$];
  bit in_readable [SLOT_COUNT];
  bit slot_queued [SLOT_COUNT];
  int free_queued [SLOT_COUNT];
  int live_order [8][$];
  int next_index [8];

  typedef struct packed {
    logic [10:0] slot;
    logic [1:0] entry;
    logic [31:0] due;
  } publish_t;
  publish_t publish_q[$];

  function int bank_of(int s);
    return (s >> 4) & 7;
  endfunction

  function int slot_at(int bank, int index);
    return ((index >> 4) << 7) | (bank << 4) | (index & 15);
  endfunction

  function void model_init();
    for (int s = 0; s < SLOT_COUNT; s++) begin
      claim_head[s] = 0;
      in_readable[s] = 1'b0;
      slot_queued[s] = 1'b0;
      free_queued[s] = 0;
      for (int e = 0; e < HISTORY; e++) begin
        claim_live[s][e] = 1'b0;
        claim_first[s][e] = NEVER;
        claim_last[s][e] = NEVER;
        claim_free[s][e] = NEVER;
        claim_size[s][e] = 0;
        claim_size_alt[s][e] = 0;
        claim_ctrl[s][e] = 2'b10;
        claim_ctrl_alt[s][e] = 2'b10;
      end
    end
    for (int b = 0; b < 8; b++) begin
      readable[b].delete();
      live_order[b].delete();
      next_index[b] = 0;
    end
    publish_q.delete();
    fill_slot = -1;
    fill_count = 0;
    fill_claimed = 1'b0;
    fill_entry = 0;
    ctrl_now = 2'b10;
    ctrl_before = 2'b10;
    ctrl_changing = 1'b0;
    error_sure = '0;
    error_maybe = '0;
    last_beat_cycle = 0;
    last_free_cycle = 0;
    beats_total = 0;
    for (int k = 0; k < 4; k++) begin
      returns_total[k] = 0;
      reads_total[k] = 0;
    end
  endfunction

  // SLOT SIZE FROM THE ENCODING RULES
  function logic [31:0] component(int s, int e, int v, int attr, int c);
    return claim_data[s][e][v][attr * 128 + c * 32 +: 32];
  endfunction

  function int attr_half_rows(int s, int e, int attr, logic [1:0] ctrl);
    int provoking;
    int longest;
    int stride;
    int per_half;
    int length;
    bit all_const;
    int cls [4];                                  // 0 raw, 1 shared, 2 const
    logic [31:0] first;
    logic [31:0] value;
    provoking = ctrl[0] ? BATCH - 1 : 0;
    all_const = 1'b1;
    for (int c = 0; c < 4; c++) begin
      bit same;
      bit same_exponent;
      first = component(s, e, 0, attr, c);
      same = 1'b1;
      same_exponent = 1'b1;
      for (int v = 1; v < BATCH; v++) begin
        value = component(s, e, v, attr, c);
        if (value != first)
          same = 1'b0;
        if (value[30:23] != first[30:23])
          same_exponent = 1'b0;
      end
      cls[c] = same ? 2 : (same_exponent ? 1 : 0);
      if (!same)
        all_const = 1'b0;
    end
    if (!ctrl[1])
      return BATCH;
    if (all_const)
      return 2;
    longest = 0;
    for (int v = 0; v < BATCH; v++) begin
      if (v == provoking)
        continue;
      length = 4;
      for (int c = 0; c < 4; c++)
        if (cls[c] != 2 && component(s, e, v, attr, c) != component(s, e, provoking, attr, c))
          length += (cls[c] == 1) ? 24 : 32;
      if (length > longest)
        longest = length;
    end
    stride = (longest + 7) / 8 * 8;
    if (stride > 64)
      return BATCH;
    per_half = 128 / stride;
    return 2 + (BATCH - 1 + per_half - 1) / per_half;
  endfunction

  function int slot_granules(int s, int e, logic [1:0] ctrl);
    return (attr_half_rows(s, e, 0, ctrl) + attr_half_rows(s, e, 1, ctrl) + 3) / 4;
  endfunction

  // DATA GENERATION
  logic [255:0] gen_buf [BATCH];

  localparam int KIND_RAW = 0;
  localparam int KIND_MIXED = 1;
  localparam int KIND_ONE = 2;
  localparam int KIND_PROVOKING = 3;
  localparam int KIND_SMALL = 4;

  function logic [31:0] special_value();
    case (rnd_below(8))
      0: return 32'h0000_0000;
      1: return 32'h8000_0000;
      2: return 32'h7f80_0000;
      3: return 32'hff80_0000;
      4: return {1'b0, 8'hff, 1'b1, rnd() & 32'h003f_ffff};
      5: return {rnd() & 32'h8000_0000} | (rnd() & 32'h007f_ffff);
      6: return 32'h3f80_0000;
      default: return rnd();
    endcase
  endfunction

  function void gen_component(int attr, int c, int mode);
    logic [31:0] base;
    logic [31:0] value;
    logic [7:0] exponent;
    int reference;
    reference = rnd_below(2) ? BATCH - 1 : 0;
    base = rnd();
    exponent = base[30:23];
    for (int v = 0; v < BATCH; v++) begin
      case (mode)
        0: value = rnd();
        1: value = {rnd_below(2) == 1, exponent, 23'(rnd())};
        2: value = base;
        3: value = (rnd_below(4) == 0) ? {base[31], exponent, 23'(rnd())} : base;
        default: value = special_value();
      endcase
      gen_buf[v][attr * 128 + c * 32 +: 32] = value;
    end
    // Copies of the possible provoking vertices give mask bits to test.
    if (mode == 0 || mode == 1)
      for (int v = 0; v < BATCH; v++)
        if (rnd_below(3) == 0)
          gen_buf[v][attr * 128 + c * 32 +: 32] = gen_buf[reference][attr * 128 + c * 32 +: 32];
  endfunction

  // Three groups of vertices whose size depends on provoking_last.
  function void gen_provoking(int attr);
    logic [31:0] x1;
    logic [31:0] x2;
    logic [31:0] y1;
    logic [31:0] y2;
    logic [31:0] z;
    logic [31:0] w;
    x1 = rnd();
    x2 = {~x1[31], x1[30:23], 23'(rnd())};
    y1 = rnd();
    y2 = {y1[31], y1[30:23], ~y1[22:0]};
    z = rnd();
    w = rnd();
    for (int v = 0; v < BATCH; v++) begin
      if (v == 0)
        gen_buf[v][attr * 128 +: 128] = {w, z, y1, x1};
      else if (v == BATCH - 1)
        gen_buf[v][attr * 128 +: 128] = {w, z, y1, x2};
      else
        gen_buf[v][attr * 128 +: 128] = {w, z, y2, x2};
    end
  endfunction

  function void gen_attr(int attr, int kind);
    case (kind)
      KIND_RAW:
        for (int c = 0; c < 4; c++)
          for (int v = 0; v < BATCH; v++)
            gen_buf[v][attr * 128 + c * 32 +: 32] = rnd();
      KIND_ONE:
        for (int c = 0; c < 4; c++)
          gen_component(attr, c, 2);
      KIND_PROVOKING:
        gen_provoking(attr);
      KIND_SMALL:
        for (int c = 0; c < 4; c++)
          gen_component(attr, c, (rnd_below(3) == 0) ? 3 : 2);
      default:
        for (int c = 0; c < 4; c++)
          gen_component(attr, c, rnd_below(5));
    endcase
  endfunction

  function void gen_slot(int kind);
    int pick;
    if (kind == KIND_MIXED) begin
      for (int a = 0; a < 2; a++) begin
        pick = rnd_below(10);
        gen_attr(a, pick < 6 ? KIND_MIXED : pick < 7 ? KIND_ONE : pick < 8 ? KIND_PROVOKING : pick < 9 ? KIND_SMALL : KIND_RAW);
      end
    end else begin
      gen_attr(0, kind);
      gen_attr(1, kind);
    end
  endfunction

  // CLAIM OUTCOME
  // The result is 1 where the slot is surely EMPTY at a first beat in cycle t, 0 where it surely is not,
  // and -1 where that depends on timing.
  function int claim_outcome(int s, int t);
    int e;
    e = claim_head[s];
    if (!claim_live[s][e])
      return 1;
    if (claim_free[s][e] == NEVER || claim_free[s][e] > t)
      return 0;
    if (claim_last[s][e] == NEVER)
      return -1;
    if (claim_free[s][e] > claim_last[s][e] + PUBLISH_BOUND)
      return 1;
    if (t >= claim_last[s][e] + PUBLISH_BOUND)
      return 1;
    return -1;
  endfunction

  function bit holds_granules(int s);
    int e;
    e = claim_head[s];
    return claim_live[s][e] && claim_free[s][e] == NEVER;
  endfunction

  // READABLE LISTS
  function void readable_add(int s);
    if (!in_readable[s]) begin
      readable[bank_of(s)].push_back(s);
      in_readable[s] = 1'b1;
    end
  endfunction

  function void readable_remove(int s);
    int b;
    if (in_readable[s]) begin
      b = bank_of(s);
      for (int i = 0; i < readable[b].size(); i++)
        if (readable[b][i] == s) begin
          readable[b].delete(i);
          break;
        end
      in_readable[s] = 1'b0;
    end
  endfunction

  function int readable_count();
    int n;
    n = 0;
    for (int b = 0; b < 8; b++)
      n += readable[b].size();
    return n;
  endfunction

  function int readable_pick_any();
    int i;
    i = rnd_below(readable_count());
    for (int b = 0; b < 8; b++) begin
      if (i < readable[b].size())
        return readable[b][i];
      i -= readable[b].size();
    end
    return -1;
  endfunction

  // FRESH SLOTS
  function int fresh_slot(int bank);
    int s;
    for (int tries = 0; tries < 256; tries++) begin
      s = slot_at(bank, next_index[bank]);
      next_index[bank] = (next_index[bank] + 1) & 255;
      if (!slot_queued[s] && free_queued[s] == 0 && claim_outcome(s, vif.cycle) == 1)
        return s;
    end
    return -1;
  endfunction

  // INGEST EVENTS
  // With timed_claims set, a claim whose outcome depends on timing is recorded as accepted, and ERROR may then have
  // ingest_overwrite and free_invalid set. The test must free such a slot after its last beat and read it only after
  // the free window, where either outcome reads as empty.
  bit timed_claims = 1'b0;

  function void on_beat(int s, logic [255:0] data, int t);
    int e;
    int outcome;
    bit first;
    beats_total++;
    last_beat_cycle = t;
    first = (fill_slot < 0) || (s != fill_slot);
    if (fill_slot >= 0 && s != fill_slot) begin
      error_sure[ERR_ORDER] = 1'b1;
      if (fill_claimed) begin
        if (claim_free[fill_slot][fill_entry] != NEVER && t <= claim_free[fill_slot][fill_entry] + FREE_WINDOW)
          error_maybe[ERR_FREE] = 1'b1;
        claim_live[fill_slot][fill_entry] = 1'b0;
      end
    end
    if (first) begin
      slot_queued[s] = 1'b0;
      fill_slot = s;
      fill_count = 0;
      outcome = claim_outcome(s, t);
      if (outcome < 0 && timed_claims) begin
        error_maybe[ERR_OVERWRITE] = 1'b1;
        error_maybe[ERR_FREE] = 1'b1;
        outcome = 1;
      end else if (outcome < 0) begin
        fail($sformatf("bench made a claim of slot %03x whose outcome depends on timing", s));
        outcome = 0;
      end
      fill_claimed = (outcome == 1);
      if (fill_claimed) begin
        e = (claim_head[s] + 1) % HISTORY;
        claim_head[s] = e;
        fill_entry = e;
        claim_live[s][e] = 1'b1;
        claim_first[s][e] = t;
        claim_last[s][e] = NEVER;
        claim_free[s][e] = NEVER;
        claim_ctrl[s][e] = ctrl_now;
        claim_ctrl_alt[s][e] = ctrl_changing ? ctrl_before : ctrl_now;
        claim_size[s][e] = 0;
        claim_size_alt[s][e] = 0;
      end else begin
        error_sure[ERR_OVERWRITE] = 1'b1;
      end
    end
    if (fill_claimed)
      claim_data[s][fill_entry][fill_count] = data;
    fill_count++;
    if (fill_count == BATCH) begin
      if (fill_claimed) begin
        e = fill_entry;
        claim_last[s][e] = t;
        claim_size[s][e] = slot_granules(s, e, claim_ctrl[s][e]);
        claim_size_alt[s][e] = slot_granules(s, e, claim_ctrl_alt[s][e]);
        publish_q.push_back({11'(s), 2'(e), 32'(t + PUBLISH_BOUND + 1)});
      end
      fill_slot = -1;
      fill_claimed = 1'b0;
    end
  endfunction

  function void on_free(int s, int t);
    int e;
    e = claim_head[s];
    last_free_cycle = t;
    if (free_queued[s] > 0)
      free_queued[s]--;
    if (claim_live[s][e] && claim_last[s][e] == NEVER && t > claim_first[s][e] && t < claim_first[s][e] + 5)
      fail($sformatf("bench made a free of slot %03x whose first beat may still wait in the port", s));
    if (claim_live[s][e] && claim_free[s][e] == NEVER)
      claim_free[s][e] = t;
    else
      error_sure[ERR_FREE] = 1'b1;
  endfunction

  function void publish_step();
    int s;
    int e;
    while (publish_q.size() > 0 && int'(publish_q[0].due) <= vif.cycle) begin
      s = publish_q[0].slot;
      e = publish_q[0].entry;
      void'(publish_q.pop_front());
      if (claim_head[s] == e && claim_live[s][e] && claim_free[s][e] == NEVER && free_queued[s] == 0)
        readable_add(s);
    end
  endfunction

  // RETURN CHECK
  // Every claim whose window covers the read's transfer cycle is a possible source. One that is
  // surely published and not yet freed at that cycle is the required one.
  function void check_return(int port, logic [6:0] batch, logic [4:0] attr, logic [2:0] vertex,
                                       int t, logic [127:0] data, logic error);
    int s;
    int required;
    bit matched;
    int low;
    int high;
    int freed;
    logic [127:0] expected;
    s = {batch, attr[4:1]};
    if (error) begin
      error_sure[ERR_READ] = 1'b1;
      if (data != '0)
        fail($sformatf("rd%0d: error return for %03x/%0d/%0d carries data %032x", port, s, attr[0], vertex, data));
    end
    if (int'(vertex) >= BATCH) begin
      if (!error)
        fail($sformatf("rd%0d: vertex %0d of slot %03x returned no error", port, vertex, s));
      return;
    end
    required = -1;
    matched = 1'b0;
    for (int e = 0; e < HISTORY; e++) begin
      if (!claim_live[s][e] || claim_last[s][e] == NEVER)
        continue;
      low = claim_last[s][e];
      high = low + PUBLISH_BOUND;
      freed = claim_free[s][e];
      expected = claim_data[s][e][vertex][attr[0] * 128 +: 128];
      if (t > high && (freed == NEVER || t <= freed))
        required = e;
      if (!error && t >= low && (freed == NEVER || t <= freed + FREE_WINDOW) && data == expected)
        matched = 1'b1;
    end
    if (required >= 0) begin
      expected = claim_data[s][required][vertex][attr[0] * 128 +: 128];
      if (error || data != expected)
        fail($sformatf("rd%0d: slot %03x attr %0d vertex %0d read in cycle %0d: expected %032x, seen %s%032x",
                       port, s, attr, vertex, t, expected, error ? "error " : "", data));
    end else if (!error && !matched) begin
      fail($sformatf("rd%0d: slot %03x attr %0d vertex %0d read in cycle %0d: expected an error, seen %032x",
                     port, s, attr, vertex, t, data));
    end
  endfunction

  // PORT QUEUES
  typedef struct packed {
    logic idle;
    logic [6:0] batch;
    logic [3:0] pair;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [6:0] batch;
    logic [4:0] attr;
    logic [2:0] vertex;
  } read_t;

  typedef struct packed {
    read_t request;
    logic [31:0] issued;
  } pending_t;

  typedef struct packed {
    read_t request;
    logic [31:0] issued;
    logic [31:0] returned;
    logic error;
    logic [127:0] data;
  } result_t;

  typedef struct packed {
    read_t request;
    logic [1:0] port;
    logic [31:0] due;
  } probe_t;

  beat_t ingest_q[$];
  read_t read_q [4][$];
  pending_t pending_q [4][$];
  result_t result_log [4][$];
  int free_q[$];
  probe_t probe_q[$];

  bit ingest_fire = 1'b0;
  bit free_fire = 1'b0;
  bit [3:0] read_fire = '0;
  int ingest_stall = 0;
  int free_stall = 0;
  int read_stall [4];
  bit allow_stall = 1'b0;
  bit log_results = 1'b0;
  bit exact_latency = 1'b0;
  int latency_max [4];
  int latency_min [4];
  int ingest_first_cycle [SLOT_COUNT];
  int free_cycle_of [SLOT_COUNT];

  // TRAFFIC GENERATORS
  int ingest_mode = 0;                            // 0 queue only, 1 raw slots in rotation, 2 mixed slots
  logic [7:0] ingest_banks = 8'hff;
  int ingest_rotation = 0;
  int live_limit = 16;
  int idle_percent = 0;
  int free_percent = 0;
  int slot_budget = -1;
  int read_mode [4];                              // 0 queue only, 1 own bank, 2 any readable slot, 3 any bank
  int read_bank [4];
  int read_percent = 100;
  int junk_percent = 0;
  int ingest_kind = 1;                            // KIND_MIXED, or -1 for mixed and provoking slots
  bit probe_publication = 1'b0;
  bit trace = 1'b0;

  // CORE RESET TRACKING
  bit core_in_reset = 1'b1;
  int reset_cycle = 0;

  function void init_ports();
    for (int k = 0; k < 4; k++) begin
      read_mode[k] = 0;
      read_bank[k] = k;
      read_stall[k] = 0;
      latency_max[k] = 0;
      latency_min[k] = NEVER;
    end
    for (int s = 0; s < SLOT_COUNT; s++) begin
      ingest_first_cycle[s] = NEVER;
      free_cycle_of[s] = NEVER;
    end
  endfunction

  function void push_slot(int s, int kind);
    gen_slot(kind);
    for (int v = 0; v < BATCH; v++)
      ingest_q.push_back({1'b0, 7'(s >> 4), 4'(s), gen_buf[v]});
    slot_queued[s] = 1'b1;
  endfunction

  function void push_slot_data(int s, int count);
    for (int v = 0; v < count; v++)
      ingest_q.push_back({1'b0, 7'(s >> 4), 4'(s), gen_buf[v]});
    slot_queued[s] = 1'b1;
  endfunction

  function void push_idle(int n);
    for (int i = 0; i < n; i++)
      ingest_q.push_back({1'b1, 7'd0, 4'd0, 256'd0});
  endfunction

  function void queue_free(int s);
    readable_remove(s);
    free_queued[s]++;
    free_q.push_back(s);
  endfunction

  function void queue_read(int port, int s, int attr_odd, int vertex);
    read_q[port].push_back({7'(s >> 4), 4'(s), 1'(attr_odd), 3'(vertex)});
  endfunction

  function void queue_slot_reads(int s);
    for (int a = 0; a < 2; a++)
      for (int v = 0; v < BATCH; v++)
        queue_read((a * BATCH + v + s) % 4, s, a, v);
  endfunction

  function read_t random_read_of(int s);
    return {7'(s >> 4), 4'(s), 1'(rnd()), 3'(rnd_below(BATCH))};
  endfunction

  // GENERATORS
  function void ingest_refill();
    int bank;
    int s;
    int victim;
    if (ingest_mode == 0 || slot_budget == 0 || ingest_q.size() > BATCH)
      return;
    for (int tries = 0; tries < 8; tries++) begin
      ingest_rotation = (ingest_rotation + 1) & 7;
      if (ingest_banks[ingest_rotation])
        break;
    end
    bank = (ingest_mode == 2) ? rnd_below(8) : ingest_rotation;
    if (!ingest_banks[bank])
      bank = ingest_rotation;
    if (live_order[bank].size() >= live_limit) begin
      victim = live_order[bank].pop_front();
      if (holds_granules(victim) && free_queued[victim] == 0)
        queue_free(victim);
    end
    s = fresh_slot(bank);
    if (s < 0)
      return;
    if (ingest_mode == 1)
      push_slot(s, KIND_RAW);
    else if (ingest_kind < 0)
      push_slot(s, rnd_below(2) ? KIND_PROVOKING : KIND_MIXED);
    else
      push_slot(s, ingest_kind);
    live_order[bank].push_back(s);
    if (slot_budget > 0)
      slot_budget--;
    if (idle_percent > 0 && rnd_below(100) < idle_percent)
      push_idle(1 + rnd_below(BATCH));
    if (free_percent > 0 && rnd_below(100) < free_percent && readable_count() > 8) begin
      victim = readable_pick_any();
      queue_free(victim);
    end
  endfunction

  function void read_refill(int port);
    int s;
    if (read_q[port].size() > 0 || read_mode[port] == 0)
      return;
    if (read_percent < 100 && rnd_below(100) >= read_percent)
      return;
    if (junk_percent > 0 && rnd_below(100) < junk_percent) begin
      read_q[port].push_back(random_read_of(rnd_below(SLOT_COUNT)));
      return;
    end
    if (read_mode[port] == 1) begin
      if (readable[read_bank[port]].size() == 0)
        return;
      s = readable[read_bank[port]][rnd_below(readable[read_bank[port]].size())];
    end else if (read_mode[port] == 3) begin
      int bank;
      if (readable_count() == 0)
        return;
      bank = rnd_below(8);
      while (readable[bank].size() == 0)
        bank = (bank + 1) & 7;
      s = readable[bank][rnd_below(readable[bank].size())];
    end else begin
      if (readable_count() == 0)
        return;
      s = readable_pick_any();
    end
    read_q[port].push_back(random_read_of(s));
  endfunction

  // CYCLE STEP
  // Everything runs at the falling edge. A ready seen here is the one that the next rising edge
  // samples, so a transfer is known half a cycle ahead and is recorded with the current cycle.
  task monitor_returns();
    pending_t head;
    int latency;
    for (int k = 0; k < 4; k++) begin
      if (vif.rsp_valid[k] !== 1'b1) begin
        if (vif.rsp_valid[k] !== 1'b0 && !core_in_reset)
          fail($sformatf("rd%0d_rsp_valid is %b", k, vif.rsp_valid[k]));
        continue;
      end
      if (core_in_reset) begin
        if (vif.cycle > reset_cycle + 1)
          fail($sformatf("rd%0d_rsp_valid high during core reset", k));
        continue;
      end
      returns_total[k]++;
      if (pending_q[k].size() == 0) begin
        fail($sformatf("rd%0d: return with no request outstanding", k));
        continue;
      end
      head = pending_q[k].pop_front();
      latency = vif.cycle - int'(head.issued);
      if (latency < READ_LATENCY || (exact_latency && latency != READ_LATENCY))
        fail($sformatf("rd%0d: latency %0d for the request of cycle %0d, expected %0d", k, latency, head.issued,
                       READ_LATENCY));
      if (latency > latency_max[k])
        latency_max[k] = latency;
      if (latency < latency_min[k])
        latency_min[k] = latency;
      if (trace)
        $display("trace %0d: rd%0d return %03x/%0d/%0d of cycle %0d error %b", vif.cycle, k,
                 {head.request.batch, head.request.attr[4:1]}, head.request.attr[0], head.request.vertex, head.issued,
                 vif.rsp_error[k]);
      check_return(k, head.request.batch, head.request.attr, head.request.vertex, head.issued, vif.rsp_data[k], vif.rsp_error[k]);
      if (log_results)
        result_log[k].push_back({head.request, head.issued, 32'(vif.cycle), vif.rsp_error[k], vif.rsp_data[k]});
    end
  endtask

  task reset_checks();
    if (core_in_reset && vif.cycle > reset_cycle + 1) begin
      if (vif.ing_ready !== 1'b0)
        fail($sformatf("ing_ready is %b during core reset", vif.ing_ready));
      if (vif.free_ready !== 1'b0)
        fail($sformatf("free_ready is %b during core reset", vif.free_ready));
      if (vif.rd_ready !== 4'b0000)
        fail($sformatf("rd_req_ready is %b during core reset", vif.rd_ready));
    end
  endtask

  task drive_frees();
    if (free_fire)
      void'(free_q.pop_front());
    vif.free_valid = (free_q.size() > 0);
    if (vif.free_valid) begin
      vif.free_batch = 7'(free_q[0] >> 4);
      vif.free_pair = 4'(free_q[0]);
    end
    free_fire = vif.free_valid && (vif.free_ready === 1'b1) && !core_in_reset;
    if (trace && vif.free_valid)
      $display("trace %0d: free %03x ready %b", vif.cycle, free_q[0], vif.free_ready);
    if (free_fire) begin
      free_cycle_of[free_q[0]] = vif.cycle;
      on_free(free_q[0], vif.cycle);
    end
    free_stall = (vif.free_valid && !free_fire) ? free_stall + 1 : 0;
    if (free_stall > STALL_LIMIT && !allow_stall && !core_in_reset) begin
      fail("free port stalled");
      free_stall = 0;
    end
  endtask

  task drive_reads();
    for (int k = 0; k < 4; k++) begin
      if (read_fire[k])
        void'(read_q[k].pop_front());
      read_refill(k);
      vif.rd_valid[k] = (read_q[k].size() > 0);
      if (vif.rd_valid[k]) begin
        vif.rd_batch[k] = read_q[k][0].batch;
        vif.rd_attr[k] = read_q[k][0].attr;
        vif.rd_vertex[k] = read_q[k][0].vertex;
      end
      read_fire[k] = vif.rd_valid[k] && (vif.rd_ready[k] === 1'b1) && !core_in_reset;
      if (read_fire[k]) begin
        pending_q[k].push_back({read_q[k][0], 32'(vif.cycle)});
        reads_total[k]++;
      end
      read_stall[k] = (vif.rd_valid[k] && !read_fire[k]) ? read_stall[k] + 1 : 0;
      if (read_stall[k] > STALL_LIMIT && !allow_stall && !core_in_reset) begin
        fail($sformatf("rd%0d port stalled", k));
        read_stall[k] = 0;
      end
    end
  endtask

  task drive_ingest();
    beat_t head;
    if (ingest_fire)
      void'(ingest_q.pop_front());
    ingest_refill();
    vif.ing_valid = (ingest_q.size() > 0) && !ingest_q[0].idle;
    if (ingest_q.size() > 0) begin
      head = ingest_q[0];
      if (!head.idle) begin
        vif.ing_batch = head.batch;
        vif.ing_pair = head.pair;
        vif.ing_data = head.data;
      end
    end
    ingest_fire = (ingest_q.size() > 0) && (ingest_q[0].idle || ((vif.ing_ready === 1'b1) && !core_in_reset));
    if (trace && vif.ing_valid)
      $display("trace %0d: beat %03x ready %b", vif.cycle, {head.batch, head.pair}, vif.ing_ready);
    if (vif.ing_valid && ingest_fire) begin
      if (fill_slot < 0 || {head.batch, head.pair} != 11'(fill_slot))
        ingest_first_cycle[{head.batch, head.pair}] = vif.cycle;
      on_beat({head.batch, head.pair}, head.data, vif.cycle);
      if (probe_publication && fill_slot < 0 && last_beat_of({head.batch, head.pair}) == vif.cycle)
        for (int a = 0; a < 2; a++)
          probe_q.push_back({7'(head.batch), 4'(head.pair), 1'(a), 3'(rnd_below(BATCH)), 2'(head.pair),
                             32'(vif.cycle + PUBLISH_BOUND + 1)});
    end
    ingest_stall = (vif.ing_valid && !ingest_fire) ? ingest_stall + 1 : 0;
    if (ingest_stall > STALL_LIMIT && !allow_stall && !core_in_reset) begin
      fail("ingest port stalled");
      ingest_stall = 0;
    end
  endtask

  task run_probes();
    for (int i = 0; i < probe_q.size(); i++)
      if (int'(probe_q[i].due) <= vif.cycle) begin
        read_q[probe_q[i].port].push_back(probe_q[i].request);
        probe_q.delete(i);
        i--;
      end
  endtask

  task driver_loop();
    forever begin
      @(negedge vif.clk);
      monitor_returns();
      reset_checks();
      publish_step();
      run_probes();
      drive_frees();
      drive_reads();
      drive_ingest();
    end
  endtask

  // SEQUENCING HELPERS
  // A test step waits for the falling edge and a little more, so the drivers have run for that edge.
  task tick(int n = 1);
    repeat (n) begin
      @(negedge vif.clk);
      #0.1;
    end
  endtask

  function bit traffic_idle();
    if (ingest_q.size() != 0 || free_q.size() != 0 || probe_q.size() != 0)
      return 1'b0;
    for (int k = 0; k < 4; k++)
      if (read_q[k].size() != 0 || pending_q[k].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task stop_traffic();
    ingest_mode = 0;
    for (int k = 0; k < 4; k++)
      read_mode[k] = 0;
  endtask

  function int last_beat_of(int s);
    return claim_last[s][claim_head[s]];
  endfunction

  task drain_reads(int limit = 20000);
    int waited;
    waited = 0;
    while (probe_q.size() > 0 || read_q[0].size() > 0 || read_q[1].size() > 0 || read_q[2].size() > 0 ||
           read_q[3].size() > 0 || pending_q[0].size() > 0 || pending_q[1].size() > 0 || pending_q[2].size() > 0 ||
           pending_q[3].size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("reads did not drain");
        return;
      end
    end
  endtask

  task drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: ingest %0d frees %0d reads %0d/%0d/%0d/%0d outstanding %0d/%0d/%0d/%0d",
                       ingest_q.size(), free_q.size(), read_q[0].size(), read_q[1].size(), read_q[2].size(),
                       read_q[3].size(), pending_q[0].size(), pending_q[1].size(), pending_q[2].size(),
                       pending_q[3].size()));
        return;
      end
    end
  endtask

  // Every slot has published and every free has taken effect once this cycle is past.
  function int settled_cycle();
    int cycle;
    cycle = last_beat_cycle + PUBLISH_BOUND;
    if (last_free_cycle + FREE_WINDOW > cycle)
      cycle = last_free_cycle + FREE_WINDOW;
    return cycle + 8;
  endfunction

  task settle();
    drain();
    wait_until(settled_cycle());
    drain();
  endtask

  task wait_until(int target);
    while (vif.cycle < target)
      tick();
  endtask

  // APB MASTER
  bit apb_aborted;
  realtime apb_end_time = -1.0;

  // An access called in the time step in which the last one ended starts its setup phase there, back to back.
  task apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    apb_aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    if ($realtime != apb_end_time)
      @(negedge vif.pclk);
    if (!vif.presetn) begin
      apb_aborted = 1'b1;
      return;
    end
    vif.apb_psel = 1'b1;
    vif.apb_penable = 1'b0;
    vif.apb_pwrite = write;
    vif.apb_paddr = address;
    vif.apb_pwdata = wdata;
    @(negedge vif.pclk);
    vif.apb_penable = 1'b1;
    waited = 0;
    forever begin
      if (!vif.presetn || !vif.apb_psel) begin
        vif.apb_psel = 1'b0;
        vif.apb_penable = 1'b0;
        apb_aborted = 1'b1;
        return;
      end
      if (vif.apb_pready === 1'b1) begin
        rdata = vif.apb_prdata;
        error = vif.apb_pslverr;
        if (^{vif.apb_prdata, vif.apb_pslverr} === 1'bx)
          fail($sformatf("APB response to %03x has unknown bits: %h %b", address, vif.apb_prdata, vif.apb_pslverr));
        @(negedge vif.pclk);
        vif.apb_psel = 1'b0;
        vif.apb_penable = 1'b0;
        apb_end_time = $realtime;
        return;
      end
      @(negedge vif.pclk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %03x got no pready", address));
        vif.apb_psel = 1'b0;
        vif.apb_penable = 1'b0;
        return;
      end
    end
  endtask

  task apb_read(input logic [11:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error && !apb_aborted)
      fail($sformatf("APB read of %03x ended with pslverr", address));
  endtask

  task apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    if (error && !apb_aborted)
      fail($sformatf("APB write of %03x ended with pslverr", address));
  endtask

  task apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %03x reads %08x, expected %08x", what, address, value, expected));
  endtask

  // CTRL
  task write_ctrl(logic [1:0] value);
    ctrl_before = ctrl_now;
    ctrl_changing = 1'b1;
    ctrl_now = value;
    apb_write(ADDR_CTRL, {30'd0, value[1], value[0]});
    tick(4);
    ctrl_changing = 1'b0;
  endtask

  // RESETS
  task start_reset();
    vif.rst_n = 1'b0;
    vif.presetn = 1'b0;
    core_in_reset = 1'b1;
    reset_cycle = vif.cycle;
    repeat (3) @(negedge vif.pclk);
    vif.presetn = 1'b1;
    tick(40);
    vif.rst_n = 1'b0;
    @(negedge vif.clk);
    vif.rst_n = 1'b1;
    core_in_reset = 1'b0;
    tick(1);
    wait_ready();
  endtask

  task wait_ready();
    int waited;
    waited = 0;
    while (vif.ing_ready !== 1'b1 || vif.free_ready !== 1'b1 || vif.rd_ready !== 4'b1111) begin
      tick();
      waited++;
      if (waited > 200) begin
        fail($sformatf("ports not ready after reset: ing %b free %b rd %b", vif.ing_ready, vif.free_ready, vif.rd_ready));
        return;
      end
    end
  endtask

  function void flush_for_core_reset();
    ingest_q.delete();
    free_q.delete();
    probe_q.delete();
    for (int k = 0; k < 4; k++) begin
      read_q[k].delete();
      pending_q[k].delete();
    end
    ingest_fire = 1'b0;
    free_fire = 1'b0;
    read_fire = '0;
    model_init();
  endfunction

  // FREE_GRANULES
  // Each slot adds its size, or while CTRL was changing one of its two sizes, so the read value
  // must be one of the reachable sums.
  task check_free_granules(input string what, input int only_bank = -1);
    logic [128:0] reach;
    logic [31:0] value;
    int e;
    for (int b = 0; b < 8; b++) begin
      if (only_bank >= 0 && b != only_bank)
        continue;
      reach = 129'd1;
      for (int index = 0; index < 256; index++) begin
        int s;
        s = slot_at(b, index);
        e = claim_head[s];
        if (holds_granules(s))
          reach = (reach << claim_size[s][e]) | (reach << claim_size_alt[s][e]);
      end
      apb_read(ADDR_FREE_GRANULES + 12'(4 * b), value);
      if (value > 128 || !reach[128 - value]) begin
        int low;
        low = 0;
        while (low < 129 && !reach[low])
          low++;
        fail($sformatf("%s: FREE_GRANULES%0d reads %0d, expected %0d", what, b, value, 128 - low));
      end
    end
  endtask

  task check_error_flags(input string what);
    logic [31:0] value;
    apb_read(ADDR_ERROR, value);
    if ((value[4:0] & error_sure) != error_sure || (value[4:0] & ~(error_sure | error_maybe)) != 0 || value[31:5] != 0)
      fail($sformatf("%s: ERROR reads %02x, expected %02x (bits %02x may be set)", what, value, error_sure,
                     error_maybe));
    if (value != 0)
      apb_write(ADDR_ERROR, value);
    error_sure = '0;
    error_maybe = '0;
  endtask

  task check_counters(input string what);
    apb_expect(ADDR_INGEST_BEATS, beats_total, {what, ": INGEST_BEATS"});
    for (int k = 0; k < 4; k++)
      apb_expect(ADDR_RETURNS + 12'(4 * k), returns_total[k], $sformatf("%s: RETURNS%0d", what, k));
  endtask

  // WHOLE STORE
  // Each port reads the same vectors of every slot as queue_slot_reads gives it. The slots are taken with the banks in
  // turn, and port k starts 2k slots further on, so the four ports read four different banks.
  task read_held_slots();
    int by_bank [8][$];
    int order [$];
    int s;
    bit more;
    for (int index = 0; index < SLOT_COUNT; index++)
      if (holds_granules(index))
        by_bank[bank_of(index)].push_back(index);
    do begin
      more = 1'b0;
      for (int b = 0; b < 8; b++)
        if (by_bank[b].size() > 0) begin
          order.push_back(by_bank[b].pop_front());
          more = 1'b1;
        end
    end while (more);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < order.size(); i++) begin
        s = order[(i + 2 * k) % order.size()];
        for (int a = 0; a < 2; a++)
          for (int v = 0; v < BATCH; v++)
            if ((a * BATCH + v + s) % 4 == k)
              queue_read(k, s, a, v);
      end
  endtask

  task check_store(input string what);
    settle();
    read_held_slots();
    drain();
    check_free_granules(what);
    check_error_flags(what);
  endtask

  // COMMON STEPS
  task wait_ingest(int limit = 20000);
    int waited;
    waited = 0;
    while (ingest_q.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingest did not finish: %0d beats left", ingest_q.size()));
        return;
      end
    end
    tick(2);
  endtask

  task wait_port(int port);
    int waited;
    waited = 0;
    while (read_q[port].size() > 0 || pending_q[port].size() > 0) begin
      tick();
      waited++;
      if (waited > 5000) begin
        fail($sformatf("rd%0d did not drain", port));
        return;
      end
    end
  endtask

  task make_valid(int s, int kind);
    push_slot(s, kind);
    wait_ingest();
    wait_until(last_beat_of(s) + PUBLISH_BOUND + 2);
  endtask

  task wait_first_beat(int s, int since);
    int waited;
    waited = 0;
    while (ingest_first_cycle[s] == NEVER || ingest_first_cycle[s] < since) begin
      tick();
      waited++;
      if (waited > 5000) begin
        fail($sformatf("first beat of slot %03x never transferred", s));
        return;
      end
    end
  endtask

  function void set_reads(int mode);
    for (int k = 0; k < 4; k++)
      read_mode[k] = mode;
  endfunction

  function void shuffle(ref int list[$]);
    int j;
    int keep;
    for (int i = list.size() - 1; i > 0; i--) begin
      j = rnd_below(i + 1);
      keep = list[i];
      list[i] = list[j];
      list[j] = keep;
    end
  endfunction

  task empty_store(input string what);
    settle();
    for (int s = 0; s < SLOT_COUNT; s++)
      if (holds_granules(s) && free_queued[s] == 0)
        queue_free(s);
    settle();
    for (int b = 0; b < 8; b++)
      apb_expect(ADDR_FREE_GRANULES + 12'(4 * b), 32'd128, $sformatf("%s: FREE_GRANULES%0d after freeing all", what, b));
  endtask

  // WORKLOAD
  task test_workload();
    int start;
    int beats_start;
    int returns_start;
    int returns_now;
    int s;
    real read_rate;
    real write_rate;
    real random_rate;
    real random_idle_rate;
    real random_ingest_rate;
    real beat_rate;
    localparam int STEADY_CYCLES = 3000;
    localparam int RANDOM_CYCLES = 3000;
    localparam int MIXED_CYCLES = 3000;
    watchdog_cycles = 40000;

    // FILL BANKS 0 TO 3
    for (int i = 0; i < 80; i++) begin
      s = fresh_slot(i % 4);
      push_slot(s, KIND_MIXED);
      live_order[i % 4].push_back(s);
    end
    wait_ingest();
    tick(PUBLISH_BOUND + 4);

    // LATENCY WITHOUT CONTENTION
    exact_latency = 1'b1;
    for (int k = 0; k < 4; k++) begin
      latency_max[k] = 0;
      for (int i = 0; i < 4; i++) begin
        read_q[k].push_back(random_read_of(readable[k][rnd_below(readable[k].size())]));
        wait_port(k);
      end
    end
    for (int k = 0; k < 4; k++)
      $display("FIGURE read_latency_rd%0d %0d", k, latency_max[k]);

    // CONFLICT-FREE OFFSETS
    // Raw slots stream into banks 4 to 7 while port K reads bank K, and frees of the oldest
    // slots share the write cycles of the banks being written.
    ingest_banks = 8'hf0;
    ingest_mode = 1;
    live_limit = 16;
    for (int k = 0; k < 4; k++) begin
      read_mode[k] = 1;
      read_bank[k] = k;
    end
    tick(200);
    start = vif.cycle;
    beats_start = beats_total;
    returns_start = returns_total[0] + returns_total[1] + returns_total[2] + returns_total[3];
    tick(STEADY_CYCLES);
    returns_now = returns_total[0] + returns_total[1] + returns_total[2] + returns_total[3];
    read_rate = real'(returns_now - returns_start) / real'(vif.cycle - start);
    write_rate = 2.0 * real'(beats_total - beats_start) / real'(vif.cycle - start);
    stop_traffic();
    drain();
    exact_latency = 1'b0;
    if (read_rate < 4.0)
      fail($sformatf("conflict-free read rate %0.3f, expected 4.0", read_rate));
    if (write_rate < 2.0)
      fail($sformatf("conflict-free write rate %0.3f, expected 2.0", write_rate));

    // UNIFORMLY RANDOM OFFSETS
    settle();
    set_reads(2);
    tick(100);
    start = vif.cycle;
    returns_start = returns_total[0] + returns_total[1] + returns_total[2] + returns_total[3];
    tick(RANDOM_CYCLES);
    returns_now = returns_total[0] + returns_total[1] + returns_total[2] + returns_total[3];
    random_idle_rate = real'(returns_now - returns_start) / real'(vif.cycle - start);

    // RANDOM OFFSETS WITH INGEST RUNNING
    // Raw slots go to all eight banks in turn while the reads go on. Raw is the largest encoding, so it gives the
    // banks the most write grants for a beat a cycle.
    ingest_banks = 8'hff;
    ingest_mode = 1;
    live_limit = 16;
    tick(200);
    start = vif.cycle;
    beats_start = beats_total;
    returns_start = returns_total[0] + returns_total[1] + returns_total[2] + returns_total[3];
    tick(RANDOM_CYCLES);
    returns_now = returns_total[0] + returns_total[1] + returns_total[2] + returns_total[3];
    random_ingest_rate = real'(returns_now - returns_start) / real'(vif.cycle - start);
    beat_rate = real'(beats_total - beats_start) / real'(vif.cycle - start);
    stop_traffic();
    drain();
    random_rate = (random_ingest_rate < random_idle_rate) ? random_ingest_rate : random_idle_rate;
    if (random_idle_rate < 2.5)
      fail($sformatf("read rate at random offsets with ingest idle %0.3f, expected at least 2.5", random_idle_rate));
    if (random_ingest_rate < 2.5)
      fail($sformatf("read rate at random offsets with ingest running %0.3f, expected at least 2.5",
                     random_ingest_rate));
    if (beat_rate < 0.95)
      fail($sformatf("ingest took %0.3f beats a cycle during the random reads, expected at least 0.95", beat_rate));

    // MIXED TRAFFIC
    ingest_banks = 8'hff;
    ingest_mode = 2;
    live_limit = 20;
    idle_percent = 20;
    free_percent = 50;
    junk_percent = 2;
    set_reads(2);
    tick(MIXED_CYCLES);
    stop_traffic();
    junk_percent = 0;
    check_store("workload");
    check_counters("workload");

    $display("read rate at random offsets with ingest idle %0.3f", random_idle_rate);
    $display("read rate at random offsets with ingest running %0.3f, ingest %0.3f beats a cycle", random_ingest_rate,
             beat_rate);
    $display("FIGURE read_rate_conflict_free %0.3f", read_rate);
    $display("FIGURE write_rate_conflict_free %0.3f", write_rate);
    $display("FIGURE read_rate_random %0.3f", random_rate);
  endtask

  // RAW INGEST AT FULL RATE
  task measure_raw(input logic [7:0] banks, input int limit, input string name);
    int start;
    int beats_start;
    real rate;
    ingest_banks = banks;
    ingest_mode = 1;
    live_limit = limit;
    tick(100);
    start = vif.cycle;
    beats_start = beats_total;
    tick(1500);
    rate = 2.0 * real'(beats_total - beats_start) / real'(vif.cycle - start);
    stop_traffic();
    wait_ingest();
    $display("FIGURE %s %0.3f", name, rate);
    if (rate < 2.0)
      fail($sformatf("%s is %0.3f, expected 2.0", name, rate));
  endtask

  task test_raw();
    int burst [8][12];
    int span;
    int gap;
    watchdog_cycles = 20000;
    measure_raw(8'h04, 16, "write_rate_raw_one_bank");
    settle();
    measure_raw(8'hff, 6, "write_rate_raw_all_banks");

    // FULL-RATE BURST INTO EACH BANK
    // Twelve raw slots back to back keep all four slot buffers of the bank busy. The buffers cover a beat a cycle and
    // the bank has room, so no first beat is held and every cycle from the first beat of bank 0 to the last beat of
    // bank 7 must carry a beat.
    settle();
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 12; i++) begin
        burst[b][i] = fresh_slot(b);
        push_slot(burst[b][i], KIND_RAW);
      end
    wait_ingest();
    for (int b = 0; b < 8; b++) begin
      span = last_beat_of(burst[b][11]) - ingest_first_cycle[burst[b][0]] + 1;
      if (span != 12 * BATCH)
        fail($sformatf("raw burst into bank %0d took %0d cycles for %0d beats", b, span, 12 * BATCH));
      if (b > 0) begin
        gap = ingest_first_cycle[burst[b][0]] - last_beat_of(burst[b - 1][11]);
        if (gap != 1)
          fail($sformatf("raw burst into bank %0d started %0d cycles after the last beat of bank %0d", b, gap, b - 1));
      end
    end
    check_store("raw");
    check_counters("raw");
  endtask

  // ORDERING RULES
  task test_order();
    int a;
    int b;
    int c;
    int x;
    int d;
    int e;
    int f;
    int h;
    int j;
    int k;
    int n;
    int w;
    int t;
    int fill [$];
    bit seen_error;
    result_t r;
    watchdog_cycles = 200000;
    log_results = 1'b1;

    // READ AND FREE RACE, WITHIN AND AFTER THE WINDOW
    a = fresh_slot(0);
    make_valid(a, KIND_MIXED);
    result_log[0].delete();
    for (int i = 0; i < 60; i++)
      queue_read(0, a, i % 2, i % BATCH);
    tick(10);
    queue_free(a);
    wait_port(0);
    seen_error = 1'b0;
    foreach (result_log[0][i]) begin
      r = result_log[0][i];
      if (r.error)
        seen_error = 1'b1;
      else if (seen_error)
        fail($sformatf("rd0: slot %03x returned data in cycle %0d after an error return", a, r.issued));
    end
    if (!seen_error)
      fail($sformatf("reads of slot %03x after its free never returned an error", a));

    // READS AND FREE IN ONE CYCLE
    b = fresh_slot(0);
    make_valid(b, KIND_MIXED);
    for (int p = 0; p < 4; p++)
      result_log[p].delete();
    for (int p = 0; p < 4; p++)
      queue_read(p, b, p % 2, p);
    queue_free(b);
    drain();
    for (int p = 0; p < 4; p++)
      if (result_log[p].size() != 1 || int'(result_log[p][0].issued) != free_cycle_of[b])
        fail($sformatf("rd%0d: the read of slot %03x was not taken in the cycle of its free (%0d)", p, b,
                       free_cycle_of[b]));

    // A FREE DOES NOT PASS A READ WAITING IN ITS PORT
    // Ports 1 to 3 keep bank 4 busy, so port 0's read of bank 4 waits and holds the read of slot c behind it.
    x = fresh_slot(4);
    make_valid(x, KIND_RAW);
    for (int p = 1; p < 4; p++) begin
      read_mode[p] = 1;
      read_bank[p] = 4;
    end
    for (int delay = 1; delay <= 3; delay++) begin
      c = fresh_slot(5);
      make_valid(c, KIND_MIXED);
      result_log[0].delete();
      queue_read(0, x, 0, 1);
      queue_read(0, c, 1, delay);
      tick(delay);
      queue_free(c);
      wait_port(0);
      tick(FREE_WINDOW);
      if (result_log[0].size() != 2 || int'(result_log[0][1].issued) > free_cycle_of[c])
        fail($sformatf("rd0: the read of slot %03x was not accepted before its free", c));
    end
    set_reads(0);
    drain();

    // FREE IN THE PORT SKID
    free_in_port_skid(5);

    // BACK-TO-BACK DUPLICATE FREES
    // The second free must release nothing, or slot e below would lose its rows to slot h.
    d = fresh_slot(6);
    make_valid(d, KIND_RAW);
    f = fresh_slot(6);
    make_valid(f, KIND_MIXED);
    queue_free(d);
    queue_free(d);
    e = fresh_slot(6);
    push_slot(e, KIND_RAW);
    wait_ingest();
    wait_until(last_beat_of(e) + PUBLISH_BOUND + 2);
    h = fresh_slot(6);
    make_valid(h, KIND_RAW);
    queue_slot_reads(d);
    check_store("duplicate free");

    // DUPLICATE INGEST
    n = fresh_slot(7);
    push_slot(n, KIND_MIXED);
    push_slot(n, KIND_RAW);
    wait_ingest();
    wait_until(last_beat_of(n) + PUBLISH_BOUND + 2);
    push_slot(n, KIND_ONE);
    check_store("duplicate ingest");

    // FREE THEN IMMEDIATE RE-INGEST INTO A FULL BANK
    for (int i = 0; i < 31; i++) begin
      t = fresh_slot(1);
      push_slot(t, KIND_RAW);
      fill.push_back(t);
    end
    j = fresh_slot(1);
    push_slot(j, KIND_RAW);
    wait_ingest();
    settle();
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        queue_read(p, j, (p + i) % 2, (p + 3 * i) % BATCH);
    tick(3);
    queue_free(j);
    allow_stall = 1'b1;
    push_slot(j, KIND_RAW);
    check_store("free and re-ingest");
    allow_stall = 1'b0;
    foreach (fill[i])
      queue_free(fill[i]);
    queue_free(j);
    settle();

    // FREE OF A WRITING SLOT, THEN PUBLICATION
    k = fresh_slot(2);
    t = vif.cycle;
    push_slot(k, KIND_MIXED);
    wait_first_beat(k, t);
    tick(5);
    queue_free(k);
    w = fresh_slot(2);
    push_slot(w, KIND_RAW);
    wait_ingest();
    queue_free(w);
    settle();
    queue_slot_reads(k);
    queue_slot_reads(w);
    check_store("free while writing");
    make_valid(k, KIND_RAW);
    check_store("re-ingest after free while writing");

    // READS OF SLOTS THAT ARE NOT VALID
    t = fresh_slot(3);
    queue_slot_reads(t);
    drain();
    w = fresh_slot(3);
    t = vif.cycle;
    push_slot(w, KIND_RAW);
    wait_first_beat(w, t);
    for (int p = 0; p < 4; p++)
      queue_read(p, w, p % 2, p);
    wait_ingest();
    if (BATCH < 8)
      for (int v = BATCH; v < 8; v++)
        queue_read(v % 4, w, v % 2, v);
    check_store("reads of slots not valid");

    // FREES SHARING WRITE GRANTS WITH HEADER WRITES
    // Each round frees only slots of the round before, so no free meets a first beat still in the port.
    fill.delete();
    for (int i = 0; i < 24; i++) begin
      t = fresh_slot(3);
      push_slot(t, i % 2 ? KIND_ONE : KIND_SMALL);
      fill.push_back(t);
    end
    wait_ingest();
    settle();
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 24; i++) begin
        t = fresh_slot(3);
        push_slot(t, i % 3 ? KIND_ONE : KIND_SMALL);
        queue_free(fill.pop_front());
        fill.push_back(t);
      end
      wait_ingest();
      settle();
    end
    check_store("frees with header writes");

    // FULL FREE QUEUE
    fill.delete();
    for (int i = 0; i < 8; i++) begin
      t = fresh_slot(0);
      push_slot(t, KIND_MIXED);
      fill.push_back(t);
    end
    wait_ingest();
    settle();
    foreach (fill[i]) begin
      queue_read(i % 4, fill[i], 0, 0);
      queue_free(fill[i]);
    end
    check_store("full free queue");

    // FREE OF EVERY SLOT WHILE IT IS WRITTEN
    free_while_writing();

    // CAPACITY AFTER EVERY KIND OF RELEASE
    empty_store("ladder of releases");
    for (int bank = 0; bank < 8; bank++)
      fill_bank(bank, 1'b1, "capacity after the ladder");
    empty_store("capacity after the ladder");
    for (int bank = 0; bank < 8; bank++)
      fill_bank(bank, 1'b0, "capacity after frees and drops");
    empty_store("capacity after frees and drops");

    // FREE PORT AND QUEUE ORDER
    frees_behind_full_queue();

    // SECOND FREES AND FREES AT PUBLICATION
    second_free_while_writing();
    free_at_publication();

    // CLAIM OF A SLOT FREED WHILE WRITTEN
    claim_after_free_while_writing();
    check_counters("order");
    empty_store("order");
    log_results = 1'b0;
  endtask

  // FREES OF WRITING SLOTS
  // Every slot of every bank is ingested once and freed five cycles after its first beat, the earliest that the
  // bench allows, so each slot state goes through WRITING_FREED. Sizes change from slot to slot so that every slot
  // buffer releases runs of several lengths. Then raw slots and one-granule slots, 24 of each a bank, are freed 5 to
  // 28 cycles after their first beat, which puts some frees in the cycle of their slot's publication.
  task free_while_writing();
    int order [$];
    int delay [$];
    int s;
    int kind;
    int since;
    settle();
    since = vif.cycle;
    for (int i = 0; i < 2048 + 384; i++) begin
      s = (i < 2048) ? slot_at(i % 8, i / 8) : fresh_slot(i % 8);
      if (s < 0 || slot_queued[s] || free_queued[s] != 0 || claim_outcome(s, vif.cycle) != 1)
        continue;
      if (i < 2048)
        kind = (i / 8) % 3 == 0 ? KIND_ONE : (i / 8) % 3 == 1 ? KIND_RAW : KIND_MIXED;
      else
        kind = (i - 2048) / 192 == 0 ? KIND_RAW : KIND_ONE;
      push_slot(s, kind);
      order.push_back(s);
      delay.push_back(i < 2048 ? 5 : 5 + (i - 2048) % 192 / 8);
    end

    // FREES AT THEIR DELAYS
    foreach (order[i]) begin
      wait_first_beat(order[i], since);
      wait_until(ingest_first_cycle[order[i]] + delay[i] - 1);
      queue_free(order[i]);
    end
    wait_ingest();

    // EVERY SLOT READS EMPTY
    settle();
    foreach (order[i])
      read_q[i % 4].push_back(random_read_of(order[i]));
    check_store("frees of writing slots");

    // LADDER OF RELEASES
    // In each bank, kept one-granule slots alternate with raw slots freed while written. Each kept slot takes the
    // run that the last freed slot gave back, so the freed runs climb through the map one granule a step.
    order.delete();
    since = vif.cycle;
    for (int j = 0; j < 64; j++)
      for (int b = 0; b < 8; b++) begin
        push_slot(fresh_slot(b), KIND_ONE);
        s = fresh_slot(b);
        push_slot(s, KIND_RAW);
        order.push_back(s);
      end
    foreach (order[i]) begin
      wait_first_beat(order[i], since);
      wait_until(ingest_first_cycle[order[i]] + 4);
      queue_free(order[i]);
    end
    wait_ingest();
    check_store("ladder of releases");
  endtask

  // CAPACITY OF ONE BANK
  // From an empty bank, raw slots take granules in pairs from granule 0, so exactly 128 / RAW_GRANULES of them fit,
  // and a granule that a release failed to return shows as one slot fewer. With reject set, a second claim of the
  // first slot follows every slot but the last, so the drop path releases a reserved run at every base. The slots
  // are then freed in placement order, which puts a release of a valid slot at every base, and the next bank is
  // filled while they go.
  // Two idle cycles follow each rejected claim. Without them the next slot reserves before the dropped run is back
  // in the map, and every rejected claim then reserves and drops the same run at granule 2.
  task fill_bank(input int bank, input bit reject, input string what);
    int fill [$];
    int s;
    int waited;
    int accepted;
    allow_stall = 1'b1;
    for (int i = 0; i < 128 / RAW_GRANULES; i++) begin
      s = fresh_slot(bank);
      push_slot(s, KIND_RAW);
      fill.push_back(s);
      if (reject && i < 128 / RAW_GRANULES - 1) begin
        push_slot(fill[0], KIND_ONE);
        push_idle(2);
      end
    end
    push_slot(fresh_slot(bank), KIND_RAW);

    // ACCEPTED SLOTS
    // An idle bank publishes within 9 BATCH + 18 cycles, so a first beat held longer waits for granules.
    waited = 0;
    while (ingest_q.size() > 0 && waited < 9 * BATCH + 28) begin
      tick();
      waited = ingest_fire ? 0 : waited + 1;
    end
    accepted = 0;
    foreach (fill[i])
      if (claim_last[fill[i]][claim_head[fill[i]]] != NEVER)
        accepted++;
    if (accepted != fill.size() || (ingest_q.size() != BATCH - 1 && ingest_q.size() != BATCH - 2))
      fail($sformatf("%s: bank %0d took %0d of %0d raw slots with %0d beats left, expected all and %0d held",
                     what, bank, accepted, fill.size(), ingest_q.size(), BATCH - 1));
    apb_expect(ADDR_FREE_GRANULES + 12'(4 * bank), 32'd0, $sformatf("%s: FREE_GRANULES%0d", what, bank));
    foreach (fill[i])
      queue_free(fill[i]);
    allow_stall = 1'b0;
  endtask

  // SECOND FREE OF A WRITING SLOT
  // ERROR is read after every slot, since one slot whose second free set nothing would hide among the others. Each
  // read needs the free window first, so only four slots of each bank are taken, on the diagonal of its index grid.
  task second_free_while_writing();
    int s;
    int since;
    empty_store("before second frees");
    check_error_flags("before second frees");
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 16; k += 4) begin
        s = slot_at(b, 17 * k);
        if (slot_queued[s] || free_queued[s] != 0 || claim_outcome(s, vif.cycle) != 1) begin
          fail($sformatf("second free: slot %03x is not empty", s));
          continue;
        end
        since = vif.cycle;
        push_slot(s, KIND_RAW);
        wait_first_beat(s, since);
        wait_until(ingest_first_cycle[s] + 4);
        queue_free(s);
        queue_free(s);
        while (free_q.size() > 0)
          tick();
        tick(FREE_WINDOW + 4);
        if (!error_sure[ERR_FREE])
          fail($sformatf("second free: the bench saw no second free of slot %03x", s));
        check_error_flags($sformatf("second free of writing slot %03x", s));
      end
    check_store("second frees of writing slots");
  endtask

  // FREES HELD BEHIND A FULL BANK QUEUE
  // Ports other than port p keep bank T busy, so its frees wait for the cycle that the eight-cycle rule gives them
  // and its queue fills. Six frees of bank T go back to back, so the last ones wait in the free port and in the last
  // queue entry. Port p makes two reads of bank T, after the six frees or between the third and the fourth, and then
  // stays idle, so the waiting frees count its grants. Each free must still take effect within its window.
  task frees_behind_full_queue();
    int keep [8][$];
    int target [8][$];
    int freed [$];
    int s;
    int p;
    int lag;
    settle();
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 3; i++) begin
        s = fresh_slot(b);
        push_slot(s, KIND_MIXED);
        keep[b].push_back(s);
      end
      for (int i = 0; i < 48; i++) begin
        s = fresh_slot(b);
        push_slot(s, KIND_ONE);
        target[b].push_back(s);
      end
    end
    wait_ingest();
    wait_until(vif.cycle + PUBLISH_BOUND + 2);

    for (int b = 0; b < 8; b++)
      for (int round = 0; round < 8; round++) begin
        p = (b + round) % 4;
        lag = round < 4 ? 1 : 2 + round % 2;
        for (int k = 0; k < 4; k++) begin
          read_mode[k] = (k == p) ? 0 : 1;
          read_bank[k] = b;
        end
        tick(8);
        for (int i = 0; i < 6; i++) begin
          if (round >= 4 && i == 3) begin
            tick(lag);
            read_q[p].push_back(random_read_of(keep[b][0]));
            read_q[p].push_back(random_read_of(keep[b][1]));
            while (read_q[p].size() > 0)
              tick();
          end
          s = target[b].pop_front();
          queue_free(s);
          freed.push_back(s);
        end
        if (round < 4) begin
          tick(lag);
          read_q[p].push_back(random_read_of(keep[b][0]));
          read_q[p].push_back(random_read_of(keep[b][1]));
        end
        tick(40);
        set_reads(0);
        drain();
        wait_until(last_free_cycle + FREE_WINDOW + 4);
        foreach (freed[i])
          read_q[i % 4].push_back(random_read_of(freed[i]));
        freed.delete();
        drain();
      end
    check_store("frees behind a full bank queue");
  endtask

  // FREE IN THE PORT SKID AND A READ HELD BY THE DRAIN
  // Port 1 streams reads of bank T while five frees of T fill its queue and the free port. A sixth free, of slot c,
  // then goes to the port skid, and port 0 reads c in the same cycle as port 1 stops. The cycle is swept so that in
  // one pass it is the last before the write grants of T, which hold the read of c while the queue drains. The free
  // of c must wait for that read, so the read returns the data.
  task free_in_port_skid(input int bank);
    int target [$];
    int c;
    settle();
    for (int i = 0; i < 6 * 14; i++) begin
      c = fresh_slot(bank);
      push_slot(c, KIND_ONE);
      target.push_back(c);
    end
    wait_ingest();
    wait_until(vif.cycle + PUBLISH_BOUND + 2);

    for (int delay = 0; delay < 14; delay++) begin
      read_mode[1] = 1;
      read_bank[1] = bank;
      tick(8);
      for (int i = 0; i < 5; i++)
        queue_free(target.pop_front());
      c = target.pop_front();
      tick(delay);
      read_mode[1] = 0;
      result_log[0].delete();
      queue_read(0, c, 0, 0);
      queue_free(c);
      wait_port(0);
      if (result_log[0].size() != 1 || result_log[0][0].error)
        fail($sformatf("rd0: the read of slot %03x accepted with its free in cycle %0d returned no data", c,
                       free_cycle_of[c]));
      drain();
      tick(16);
    end
  endtask

  // PORT GRANTS ACROSS THE FIRST TAKE
  // All four ports keep bank T busy. Three frees of T go back to back, port p stops after n more of its reads are
  // accepted, and a fourth free follows at once. It enters the last queue entry while p still holds two reads, and
  // with n at two or three, one of these reads is granted before the head of the queue is taken and the other after
  // it, for every bank and port. Port p then stays idle, and every freed slot must read as empty once its window has
  // passed.
  task frees_across_first_take();
    int target [$];
    int freed [$];
    int s;
    int start;
    settle();
    for (int b = 0; b < 8; b++) begin
      target.delete();
      for (int i = 0; i < 32; i++) begin
        s = fresh_slot(b);
        push_slot(s, KIND_ONE);
        target.push_back(s);
      end
      wait_ingest();
      wait_until(vif.cycle + PUBLISH_BOUND + 2);

      for (int p = 0; p < 4; p++)
        for (int n = 2; n <= 3; n++) begin
          for (int k = 0; k < 4; k++) begin
            read_mode[k] = 1;
            read_bank[k] = b;
          end
          tick(8);
          for (int i = 0; i < 3; i++) begin
            s = target.pop_front();
            queue_free(s);
            freed.push_back(s);
          end
          while (free_q.size() > 0)
            tick();
          start = reads_total[p];
          while (reads_total[p] < start + n)
            tick();
          read_mode[p] = 0;
          s = target.pop_front();
          queue_free(s);
          freed.push_back(s);

          // FREED SLOTS READ ON THE OTHER PORTS
          tick(40);
          set_reads(0);
          drain();
          wait_until(last_free_cycle + FREE_WINDOW + 4);
          foreach (freed[i])
            read_q[(p + 1 + i % 3) % 4].push_back(random_read_of(freed[i]));
          freed.delete();
          drain();
        end
    end
    check_store("grants across the first take");
  endtask

  // FREE AT PUBLICATION
  // Slots of every bank are freed at a delay from their first beat that grows by one cycle every eight slots, first
  // with sizes from one to four granules on idle banks, then with raw and one-granule slots while all four ports read
  // random slots. A free that meets its slot's publication must release it like any other.
  task free_at_publication();
    int order [$];
    int delay [$];
    int kinds [5] = '{KIND_SMALL, KIND_MIXED, KIND_PROVOKING, KIND_RAW, KIND_ONE};
    int s;
    int since;
    for (int pass = 0; pass < 2; pass++) begin
      settle();
      order.delete();
      delay.delete();
      if (pass == 1) begin
        for (int b = 0; b < 8; b++)
          for (int i = 0; i < 2; i++)
            make_valid(fresh_slot(b), KIND_MIXED);
        set_reads(2);
      end
      since = vif.cycle;
      for (int kind = (pass == 0 ? 0 : 3); kind < (pass == 0 ? 3 : 5); kind++)
        for (int d = 5; d < 37; d++)
          for (int b = 0; b < 8; b++) begin
            s = fresh_slot(b);
            push_slot(s, kinds[kind]);
            order.push_back(s);
            delay.push_back(d);
          end
      foreach (order[i]) begin
        wait_first_beat(order[i], since);
        wait_until(ingest_first_cycle[order[i]] + delay[i] - 1);
        queue_free(order[i]);
      end
      wait_ingest();
      set_reads(0);
      settle();
      foreach (order[i])
        read_q[i % 4].push_back(random_read_of(order[i]));
      check_store($sformatf("frees around publication, pass %0d", pass));
    end
  endtask

  // CLAIM OF A SLOT FREED WHILE WRITTEN
  // Each slot index takes one raw slot, in bank (index % 8), which is freed in the cycle after its last beat and
  // ingested again two cycles later. The new first beat waits for the free, and its claim may meet the slot before or
  // after the publication that would have been, so either outcome is accepted. The slot is freed again after its new
  // last beat, and must then read as empty and hold no granules.
  task claim_after_free_while_writing();
    int slots [$];
    int s;
    int entry;
    int since;
    empty_store("before claims of slots freed while written");
    timed_claims = 1'b1;
    for (int index = 0; index < 256; index++) begin
      s = slot_at(index % 8, index);
      if (slot_queued[s] || free_queued[s] != 0 || claim_outcome(s, vif.cycle) != 1) begin
        fail($sformatf("claim after free: slot %03x is not empty", s));
        continue;
      end
      since = vif.cycle;
      push_slot(s, KIND_RAW);
      push_idle(2);
      push_slot(s, KIND_MIXED);
      wait_first_beat(s, since);
      entry = claim_head[s];
      while (claim_last[s][entry] == NEVER)
        tick();
      queue_free(s);
      wait_ingest();
      queue_free(s);
      slots.push_back(s);
    end
    timed_claims = 1'b0;
    settle();
    foreach (slots[i])
      read_q[i % 4].push_back(random_read_of(slots[i]));
    check_store("claims of slots freed while written");
  endtask

  // FULL BANK
  task test_full();
    int fill [$];
    int extra;
    int other;
    int s;
    int waited;
    int accepted;
    int held;
    watchdog_cycles = 60000;
    allow_stall = 1'b1;
    probe_publication = 1'b1;

    // RAW SLOTS FILL BANK 3, THE NEXT ONE BACKS UP
    for (int i = 0; i < 128 / RAW_GRANULES; i++) begin
      s = fresh_slot(3);
      push_slot(s, KIND_RAW);
      fill.push_back(s);
    end
    extra = fresh_slot(3);
    push_slot(extra, KIND_RAW);
    other = fresh_slot(5);
    push_slot(other, KIND_MIXED);
    waited = 0;
    while (ingest_q.size() > 2 * BATCH - 1 && waited < 5000) begin
      tick();
      waited++;
    end
    // The ready is registered, so one beat behind the held first beat may still be taken.
    tick(2);
    held = ingest_q.size();
    if (held != 2 * BATCH - 1 && held != 2 * BATCH - 2)
      fail($sformatf("full bank: %0d beats left to send, expected %0d", held, 2 * BATCH - 1));
    for (int i = 0; i < 300; i++) begin
      if (vif.ing_ready !== 1'b0)
        fail("full bank: ing_ready rose with no run free");
      tick();
    end
    if (ingest_q.size() != held)
      fail("full bank: beats were accepted behind a held first beat");
    apb_expect(ADDR_FREE_GRANULES + 12'd12, 32'd0, "full bank");
    foreach (fill[i])
      queue_slot_reads(fill[i]);
    drain_reads();
    if (ingest_q.size() != held)
      fail("full bank: ingest moved before any free");

    // FREES IN RANDOM ORDER LET IT THROUGH
    shuffle(fill);
    foreach (fill[i]) begin
      queue_free(fill[i]);
      tick(5 + rnd_below(25));
    end
    wait_ingest();
    queue_slot_reads(extra);
    queue_slot_reads(other);
    settle();
    queue_free(extra);
    queue_free(other);
    settle();
    check_store("full bank");
    for (int b = 0; b < 8; b++)
      apb_expect(ADDR_FREE_GRANULES + 12'(4 * b), 32'd128, $sformatf("full bank: FREE_GRANULES%0d", b));

    // PUBLICATION WHILE EVERY PORT READS THE BANK
    // Raw slots arrive back to back at a bank that all four ports keep busy, so its row writes
    // get only the cycles that the eight-cycle wait rule gives them. The fourth slot fills the
    // last free buffer before the first has published, so the bank's next claim waits on a buffer
    // whose header is already written. One more slot in each bank must then publish as usual.
    for (int b = 0; b < 8; b++)
      for (int i = 0; i < 2; i++)
        push_slot(fresh_slot(b), KIND_MIXED);
    wait_ingest();
    tick(PUBLISH_BOUND + 2);
    for (int b = 0; b < 8; b++) begin
      for (int k = 0; k < 4; k++) begin
        read_mode[k] = 1;
        read_bank[k] = b;
      end
      tick(20);
      for (int i = 0; i < 4; i++)
        push_slot(fresh_slot(b), KIND_RAW);
      wait_ingest();
      tick(PUBLISH_BOUND + 8);
    end
    tick(60);
    stop_traffic();
    for (int b = 0; b < 8; b++)
      push_slot(fresh_slot(b), KIND_MIXED);
    check_store("publication under read contention");
    empty_store("publication under read contention");

    // ONE-GRANULE SLOTS FILL BANK 1 FAR BEYOND 32 SLOTS
    // Slots go in until fewer granules than a worst-case run are left.
    fill.delete();
    for (int i = 0; i < 129 - RAW_GRANULES; i++) begin
      s = fresh_slot(1);
      push_slot(s, KIND_ONE);
      fill.push_back(s);
    end
    waited = 0;
    while (ingest_q.size() > 0 && waited < 3000) begin
      tick();
      waited = ingest_fire ? 0 : waited + 1;
    end
    accepted = 0;
    foreach (fill[i])
      if (claim_last[fill[i]][claim_head[fill[i]]] != NEVER)
        accepted++;
    if (accepted != 129 - RAW_GRANULES) begin
      logic [31:0] value;
      apb_read(ADDR_FREE_GRANULES + 12'd4, value);
      fail($sformatf("one-granule slots: %0d of %0d accepted, then ingest held with FREE_GRANULES1 at %0d", accepted,
                     129 - RAW_GRANULES, value));
      return;
    end
    settle();
    apb_expect(ADDR_FREE_GRANULES + 12'd4, RAW_GRANULES - 1, "one-granule slots");
    extra = fresh_slot(1);
    push_slot(extra, KIND_ONE);
    tick(300);
    if (ingest_q.size() != BATCH - 1 && ingest_q.size() != BATCH - 2)
      fail($sformatf("one-granule slots: the last slot left %0d beats, expected %0d held", ingest_q.size(), BATCH - 1));
    foreach (fill[i])
      queue_slot_reads(fill[i]);
    drain_reads();
    shuffle(fill);
    foreach (fill[i]) begin
      queue_free(fill[i]);
      tick(2 + rnd_below(4));
    end
    wait_ingest();
    settle();
    queue_slot_reads(extra);
    check_store("one-granule slots");
    empty_store("one-granule slots");
    probe_publication = 1'b0;
    allow_stall = 1'b0;

    // FULL FREE QUEUE ACROSS ITS FIRST TAKE
    frees_across_first_take();
    empty_store("grants across the first take");
    check_counters("full");
  endtask

  // CTRL IN MID-STREAM
  task test_ctrl();
    logic [1:0] values [9];
    int since;
    int s;
    watchdog_cycles = 30000;
    values = '{2'b00, 2'b01, 2'b11, 2'b10, 2'b01, 2'b00, 2'b10, 2'b11, 2'b10};
    ingest_kind = -1;
    ingest_banks = 8'hff;
    ingest_mode = 2;
    live_limit = 24;
    slot_budget = 120;
    set_reads(2);
    read_percent = 50;
    foreach (values[i]) begin
      tick(40 + rnd_below(60));
      write_ctrl(values[i]);
      apb_expect(ADDR_CTRL, {30'd0, values[i]}, "ctrl");
    end
    stop_traffic();
    read_percent = 100;
    check_store("ctrl");

    // CTRL WRITTEN BETWEEN THE BEATS OF A SLOT
    // The first beat goes alone, CTRL is written, and the other beats follow with one to BATCH - 1 idle cycles
    // before each. The slot must keep the CTRL value of its first beat.
    for (int b = 0; b < 8; b++) begin
      since = vif.cycle;
      s = fresh_slot(b);
      gen_slot(KIND_PROVOKING);
      ingest_q.push_back({1'b0, 7'(s >> 4), 4'(s), gen_buf[0]});
      slot_queued[s] = 1'b1;
      wait_first_beat(s, since);
      write_ctrl(values[b] ^ 2'b11);
      for (int v = 1; v < BATCH; v++) begin
        push_idle(1 + (v + b) % (BATCH - 1));
        ingest_q.push_back({1'b0, 7'(s >> 4), 4'(s), gen_buf[v]});
      end
      wait_ingest();
    end
    check_store("ctrl written inside a slot");
    ingest_kind = KIND_MIXED;
    empty_store("ctrl");
  endtask

  // REGISTERS
  task test_regs();
    logic [31:0] value;
    logic error;
    int s;
    int v;
    int low;
    logic [11:0] unmapped [14];
    real pclk_halves [4] = '{1.55, 1.05, 0.65, 0.4};
    watchdog_cycles = 30000;
    unmapped = '{12'h00c, 12'h044, 12'h048, 12'h0fc, 12'h100, 12'h7fc, 12'hffc, 12'h001, 12'h002,
                 12'h003, 12'h006, 12'h00b, 12'h031, 12'h03d};

    // RESET VALUES
    apb_expect(ADDR_ID, {ID_CODE, 8'(BATCH)}, "reset value of ID");
    apb_expect(ADDR_CTRL, 32'h2, "reset value of CTRL");
    apb_expect(ADDR_ERROR, 32'h0, "reset value of ERROR");
    for (int b = 0; b < 8; b++)
      apb_expect(ADDR_FREE_GRANULES + 12'(4 * b), 32'd128, $sformatf("reset value of FREE_GRANULES%0d", b));
    check_counters("reset value");

    // CTRL
    apb_write(ADDR_CTRL, 32'h1);
    apb_expect(ADDR_CTRL, 32'h1, "CTRL");
    apb_write(ADDR_CTRL, 32'hffff_fffc);
    apb_expect(ADDR_CTRL, 32'h0, "CTRL upper bits");
    apb_write(ADDR_CTRL, 32'hffff_ffff);
    apb_expect(ADDR_CTRL, 32'h3, "CTRL");
    apb_write(ADDR_CTRL, 32'h2);
    apb_expect(ADDR_CTRL, 32'h2, "CTRL");

    // READ-ONLY REGISTERS IGNORE WRITES
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_FREE_GRANULES + 12'd8, 32'h5);
    apb_write(ADDR_INGEST_BEATS, 32'h77);
    apb_write(ADDR_RETURNS + 12'd8, 32'h9);
    apb_expect(ADDR_ID, {ID_CODE, 8'(BATCH)}, "ID after a write");
    apb_expect(ADDR_FREE_GRANULES + 12'd8, 32'd128, "FREE_GRANULES2 after a write");
    check_counters("after writes");
    apb_expect(ADDR_ERROR, 32'h0, "ERROR after writes to read-only registers");

    // UNMAPPED AND UNALIGNED ADDRESSES
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], 32'd0, value, error);
      if (error !== 1'b1 || value !== 32'd0)
        fail($sformatf("read of %03x: pslverr %b data %08x, expected 1 and 0", unmapped[i], error, value));
      apb_expect(ADDR_ERROR, 32'h10, $sformatf("ERROR after reading %03x", unmapped[i]));
      apb_write(ADDR_ERROR, 32'h10);
      apb_access(1'b1, unmapped[i], 32'h1, value, error);
      if (error !== 1'b1)
        fail($sformatf("write of %03x ended without pslverr", unmapped[i]));
      apb_expect(ADDR_ERROR, 32'h10, $sformatf("ERROR after writing %03x", unmapped[i]));
      apb_write(ADDR_ERROR, 32'h10);
    end
    apb_expect(ADDR_CTRL, 32'h2, "CTRL after unmapped writes");
    apb_expect(ADDR_ERROR, 32'h0, "ERROR after clearing");

    // ERROR IS WRITE-ONE-TO-CLEAR
    s = fresh_slot(2);
    make_valid(s, KIND_MIXED);
    push_slot(s, KIND_MIXED);
    gen_slot(KIND_MIXED);
    v = fresh_slot(3);
    push_slot_data(v, BATCH - 2);
    v = fresh_slot(4);
    push_slot(v, KIND_MIXED);
    queue_read(1, fresh_slot(5), 1, 3);
    queue_free(fresh_slot(6));
    settle();
    apb_access(1'b0, 12'h050, 32'd0, value, error);
    apb_expect(ADDR_ERROR, 32'h1f, "ERROR with every event");
    apb_write(ADDR_ERROR, 32'h0);
    apb_expect(ADDR_ERROR, 32'h1f, "ERROR after writing zero");
    apb_write(ADDR_ERROR, 32'h04);
    apb_expect(ADDR_ERROR, 32'h1b, "ERROR after clearing read_invalid");
    apb_write(ADDR_ERROR, 32'h11);
    apb_expect(ADDR_ERROR, 32'h0a, "ERROR after clearing ingest_overwrite and apb_address");
    apb_write(ADDR_ERROR, 32'h02);
    apb_expect(ADDR_ERROR, 32'h08, "ERROR after clearing ingest_order");
    apb_write(ADDR_ERROR, 32'hffff_ffff);
    apb_expect(ADDR_ERROR, 32'h0, "ERROR after clearing all");
    error_sure = '0;
    check_free_granules("registers");

    // COUNTERS
    check_counters("counters");
    for (int i = 0; i < 6; i++)
      push_slot(fresh_slot(i), KIND_MIXED);
    settle();
    check_counters("counters after ingest");
    read_mode[0] = 2;
    read_mode[2] = 2;
    tick(30);
    for (int i = 0; i < 4; i++) begin
      low = returns_total[0];
      apb_read(ADDR_RETURNS, value);
      if (int'(value) < low || int'(value) > returns_total[0])
        fail($sformatf("RETURNS0 reads %0d during traffic, outside %0d to %0d", value, low, returns_total[0]));
      low = returns_total[2];
      apb_read(ADDR_RETURNS + 12'd8, value);
      if (int'(value) < low || int'(value) > returns_total[2])
        fail($sformatf("RETURNS2 reads %0d during traffic, outside %0d to %0d", value, low, returns_total[2]));
    end
    ingest_mode = 2;
    for (int i = 0; i < 4; i++) begin
      low = beats_total;
      apb_read(ADDR_INGEST_BEATS, value);
      if (int'(value) < low || int'(value) > beats_total)
        fail($sformatf("INGEST_BEATS reads %0d during traffic, outside %0d to %0d", value, low, beats_total));
    end
    stop_traffic();
    check_store("counters");
    check_counters("counters after traffic");

    // APB CLOCK FASTER THAN THE CORE
    // The held request must stay unchanged until the core has used it, however many pclk edges that takes.
    // At the specified 10 ns the core uses it before the next pclk edge, so these accesses run pclk at 3.1 ns
    // down to 0.8 ns, below the core period.
    foreach (pclk_halves[i]) begin
      string period;
      period = $sformatf("at a pclk period of %0.1f ns", 2.0 * pclk_halves[i]);
      vif.pclk_half_ns = pclk_halves[i];
      for (int j = 0; j < 4; j++) begin
        write_ctrl(2'(j + i));
        apb_expect(ADDR_CTRL, {30'd0, 2'(j + i)}, {"CTRL ", period});
        apb_expect(ADDR_ID, {ID_CODE, 8'(BATCH)}, {"ID ", period});
      end
      apb_access(1'b1, 12'h044, 32'h1, value, error);
      if (error !== 1'b1)
        fail({"write of 044 ended without pslverr ", period});
      apb_expect(ADDR_ERROR, 32'h10, {"ERROR ", period});
      apb_write(ADDR_ERROR, 32'h10);
      apb_expect(ADDR_ERROR, 32'h0, {"ERROR cleared ", period});
    end
    vif.pclk_half_ns = 5.0;
    write_ctrl(2'b10);
    apb_expect(ADDR_CTRL, 32'h2, "CTRL at a pclk period of 10 ns");
  endtask

  // CORE RESET ALONE
  task test_reset_core();
    logic [31:0] value;
    logic error;
    int old_slots [$];
    int post;
    int s;
    bit apb_busy;
    watchdog_cycles = 30000;
    for (int round = 0; round < 3; round++) begin

      // TRAFFIC BEFORE THE RESET
      ingest_banks = 8'hff;
      ingest_mode = 2;
      live_limit = 20;
      idle_percent = 20;
      free_percent = 40;
      set_reads(3);
      read_percent = 70;
      tick(300 + rnd_below(300));
      old_slots.delete();
      for (int i = 0; i < 4; i++)
        if (readable_count() > 0)
          old_slots.push_back(readable_pick_any());
      apb_busy = 1'b0;
      if (round == 1) begin
        apb_busy = 1'b1;
        fork
          begin
            logic [31:0] ignored;
            logic ignored_error;
            apb_access(1'b1, ADDR_CTRL, 32'h1, ignored, ignored_error);
            apb_busy = 1'b0;
          end
        join_none
        #(12.0 + 3.0 * rnd_below(4));
      end

      // ASSERTION BETWEEN EDGES
      #(0.05 * real'(1 + rnd_below(8)));
      vif.rst_n = 1'b0;
      core_in_reset = 1'b1;
      reset_cycle = vif.cycle;
      stop_traffic();
      idle_percent = 0;
      free_percent = 0;
      read_percent = 100;
      flush_for_core_reset();
      while (apb_busy)
        tick();

      // APB DURING THE CORE RESET
      apb_access(1'b1, ADDR_CTRL, 32'h1, value, error);
      if (error !== 1'b1 || vif.rst_n !== 1'b0)
        fail($sformatf("APB write during core reset: pslverr %b, core reset %s", error, vif.rst_n ? "over" : "held"));
      apb_access(1'b0, ADDR_FREE_GRANULES, 32'd0, value, error);
      if (error !== 1'b1 || vif.rst_n !== 1'b0)
        fail($sformatf("APB read during core reset: pslverr %b, core reset %s", error, vif.rst_n ? "over" : "held"));

      // TRAFFIC WAITING FOR THE END OF THE RESET
      post = fresh_slot(old_slots.size() > 0 ? (bank_of(old_slots[0]) + 1 + rnd_below(7)) % 8 : rnd_below(8));
      push_slot(post, KIND_MIXED);
      foreach (old_slots[i])
        queue_read(i % 4, old_slots[i], i % 2, i);
      if (old_slots.size() > 0)
        queue_free(old_slots[0]);
      tick(20);
      wait_until(reset_cycle + 200);

      // RELEASE, AND AN ACCESS ON EVERY PORT IN THE FIRST CYCLE AFTER IT
      vif.rst_n = 1'b1;
      core_in_reset = 1'b0;
      apb_access(1'b0, ADDR_CTRL, 32'd0, value, error);
      if (error !== 1'b0 || value !== 32'h2)
        fail($sformatf("first APB read after core reset: CTRL %08x pslverr %b, expected 2 and 0", value, error));
      wait_ingest();
      queue_slot_reads(post);
      check_store($sformatf("core reset %0d", round));
      check_counters($sformatf("core reset %0d", round));
      apb_expect(ADDR_CTRL, 32'h2, "CTRL after core reset");
    end
    empty_store("core reset");
  endtask

  // APB RESET ALONE
  task test_reset_apb();
    logic [31:0] value;
    logic [31:0] ignored;
    logic error;
    logic [1:0] ctrl_old;
    logic [1:0] ctrl_new;
    bit finished;
    real delay;
    watchdog_cycles = 30000;
    ingest_banks = 8'hff;
    ingest_mode = 2;
    live_limit = 20;
    idle_percent = 20;
    free_percent = 40;
    set_reads(3);
    read_percent = 70;
    tick(200);
    for (int round = 0; round < 16; round++) begin
      ctrl_old = ctrl_now;
      ctrl_new = 2'(ctrl_old + 1 + rnd_below(3));
      ctrl_before = ctrl_old;
      ctrl_now = ctrl_new;
      ctrl_changing = 1'b1;
      delay = 1.0 + 3.1 * real'(round) + 0.37 * real'(rnd_below(10));
      finished = 1'b0;

      // APB RESET DURING A CTRL WRITE
      fork
        begin
          apb_access(1'b1, ADDR_CTRL, {30'd0, ctrl_new}, ignored, error);
          finished = !apb_aborted;
        end
        begin
          #(delay);
          vif.presetn = 1'b0;
          vif.apb_psel = 1'b0;
          vif.apb_penable = 1'b0;
        end
      join
      repeat (2 + rnd_below(2))
        @(negedge vif.pclk);

      // RELEASE WITH AN ACCESS IN THE FIRST CYCLE AFTER IT
      vif.presetn = 1'b1;
      vif.apb_psel = 1'b1;
      vif.apb_penable = 1'b0;
      vif.apb_pwrite = 1'b0;
      vif.apb_paddr = ADDR_CTRL;
      begin
        int waited;
        @(negedge vif.pclk);
        vif.apb_penable = 1'b1;
        waited = 0;
        while (vif.apb_pready !== 1'b1 && waited < 400) begin
          @(negedge vif.pclk);
          waited++;
        end
        value = vif.apb_prdata;
        error = vif.apb_pslverr;
        if (waited >= 400)
          fail("APB read after APB reset got no pready");
        @(negedge vif.pclk);
        vif.apb_psel = 1'b0;
        vif.apb_penable = 1'b0;
      end
      if (error !== 1'b0)
        fail("APB read after APB reset ended with pslverr");
      if (value[31:2] != 0 || (value[1:0] != ctrl_old && value[1:0] != ctrl_new))
        fail($sformatf("CTRL reads %08x after an APB reset during a write of %0d over %0d", value, ctrl_new, ctrl_old));
      if (finished && value[1:0] != ctrl_new)
        fail($sformatf("CTRL reads %08x after a completed write of %0d", value, ctrl_new));
      apb_expect(ADDR_CTRL, value, "CTRL read twice after APB reset");
      apb_read(ADDR_ERROR, ignored);
      if (ignored[ERR_ADDRESS])
        fail($sformatf("ERROR.apb_address set after APB reset %0d", round));
      ctrl_now = value[1:0];
      tick(4);
      ctrl_changing = 1'b0;
    end
    stop_traffic();
    idle_percent = 0;
    free_percent = 0;
    read_percent = 100;
    check_store("APB reset");
    check_counters("APB reset");
    empty_store("APB reset");
  endtask

  // REFERENCE MODEL CASES
  logic [255:0] case_memory [CASE_LINES];
  bit case_file_read = 1'b0;

  task test_encode();
    int cases;
    int line;
    int s;
    int expected;
    int model_size;
    int group [$];
    int slots [8];
    logic [255:0] control;
    logic [1:0] ctrl;
    logic [31:0] value;
    watchdog_cycles = 100000;
    if (!case_file_read) begin
      fail("tests/cases/encode_cases.hex cannot be read");
      return;
    end
    cases = int'(case_memory[0][15:0]);
    if (cases == 0 || 1 + cases * (BATCH + 1) > CASE_LINES) begin
      fail($sformatf("encode cases: count %0d does not fit", cases));
      return;
    end
    $display("encode cases: %0d", cases);

    // CASES GROUPED BY CTRL, ONE BANK EACH
    for (int value_of_ctrl = 0; value_of_ctrl < 4; value_of_ctrl++) begin
      group.delete();
      for (int i = 0; i < cases; i++) begin
        control = case_memory[1 + i * (BATCH + 1)];
        if ({control[8], control[9]} == 2'(value_of_ctrl))
          group.push_back(i);
      end
      if (group.size() == 0)
        continue;
      ctrl = 2'(value_of_ctrl);
      write_ctrl(ctrl);
      while (group.size() > 0) begin
        int count;
        int index [8];
        count = (group.size() < 8) ? group.size() : 8;
        for (int b = 0; b < count; b++) begin
          index[b] = group.pop_front();
          line = 1 + index[b] * (BATCH + 1);
          for (int v = 0; v < BATCH; v++)
            gen_buf[v] = case_memory[line + 1 + v];
          slots[b] = fresh_slot(b);
          push_slot_data(slots[b], BATCH);
        end
        wait_ingest();
        settle();
        for (int b = 0; b < count; b++) begin
          s = slots[b];
          control = case_memory[1 + index[b] * (BATCH + 1)];
          expected = int'(control[7:0]);
          model_size = claim_size[s][claim_head[s]];
          if (model_size != expected)
            fail($sformatf("encode case %0d: the bench's size rule gives %0d granules, the reference %0d", index[b],
                           model_size, expected));
          apb_read(ADDR_FREE_GRANULES + 12'(4 * b), value);
          if (int'(value) != 128 - expected)
            fail($sformatf("encode case %0d: FREE_GRANULES%0d reads %0d, expected %0d", index[b], b, value,
                           128 - expected));
          queue_slot_reads(s);
        end
        drain();
        for (int b = 0; b < count; b++)
          queue_free(slots[b]);
        settle();
      end
    end
    write_ctrl(2'b10);
    check_error_flags("encode");
    empty_store("encode");
  endtask

  // FREE AGAINST ABANDONMENT
  // Slot x is interrupted by slot y of its own bank, which claims the buffer that x gives up, and the free of x is
  // accepted at one offset a round from the first beat of y. The ports cannot place the free's grant exactly, so the
  // sweep is wide enough that some round grants it in the cycle of the abandonment.
  localparam int SWEEP_LEAD = 18;

  task free_meets_abandon();
    int x;
    int y;
    int count;
    int first;
    int interrupt_cycle;
    int offset;
    int bank;
    int abandoned [$];
    for (int d = -12; d <= 6; d++) begin
      bank = (d + 12) % 8;
      x = fresh_slot(bank);
      y = fresh_slot(bank);
      count = 1 + (d + 12) % (BATCH - 1);

      // X BROKEN BY Y AFTER A GAP
      // The first beat of y follows that of x by exactly SWEEP_LEAD cycles, since no beat of an idle bank is held.
      gen_slot(KIND_MIXED);
      push_slot_data(x, count);
      push_idle(SWEEP_LEAD - count);
      push_slot(y, d % 2 ? KIND_RAW : KIND_MIXED);
      first = vif.cycle;
      wait_first_beat(x, first);
      interrupt_cycle = ingest_first_cycle[x] + SWEEP_LEAD;

      // FREE OF X AT THE OFFSET
      wait_until(interrupt_cycle + d - 1);
      queue_free(x);
      wait_ingest();
      offset = free_cycle_of[x] - ingest_first_cycle[y];
      if (ingest_first_cycle[y] != interrupt_cycle || offset != d)
        fail($sformatf("abandon sweep: free of %03x at offset %0d from the first beat of %03x, expected %0d", x, offset,
                       y, d));
      if (trace)
        $display("trace %0d: abandon sweep, free of %03x at offset %0d", vif.cycle, x, offset);

      // Y KEEPS ITS DATA AND X READS EMPTY
      wait_until(last_beat_of(y) + PUBLISH_BOUND + 2);
      queue_slot_reads(y);
      queue_slot_reads(x);
      drain();
      check_error_flags($sformatf("free of %03x at offset %0d from its abandonment", x, offset));
      check_free_granules($sformatf("free of %03x at offset %0d from its abandonment", x, offset), bank);
      queue_free(y);
      abandoned.push_back(x);
    end

    // X CAN BE CLAIMED AGAIN
    settle();
    check_free_granules("abandon sweep after freeing every new slot");
    foreach (abandoned[i])
      push_slot(abandoned[i], KIND_MIXED);
    check_store("abandon sweep, abandoned slots ingested again");
  endtask

  // One read of each slot of a list that holds the same number of slots in every bank, bank after bank. The banks are
  // taken in turn and the port moves on one place at every turn, so the four ports read four different banks and
  // each port reads every bank.
  function void read_once_by_bank(ref int list[$]);
    int per_bank;
    per_bank = list.size() / 8;
    for (int j = 0; j < per_bank; j++)
      for (int b = 0; b < 8; b++)
        read_q[(b + j) % 4].push_back(random_read_of(list[b * per_bank + j]));
  endfunction

  // ABANDONMENT AMONG VALID SLOTS
  // In three rounds, every bank is filled with valid one-granule slots over a range of slot index groups (index bits
  // 7:4). Then in each group, slot x at pair 0 is broken by slot y at pair 1. Every other slot must keep its state and
  // data. The valid slots stand below the runs that x reserves, so in the first two rounds those runs lie above
  // granule 96 and a wrong release would hand live granules to y. A fourth round keeps pairs 0 and 1 of every group
  // valid and breaks pair 14 with pair 15.
  task abandon_in_full_banks();
    int first_group;
    int last_group;
    int x_pair;
    int s;
    int kept [$];
    int broken [$];

    // Every bank is emptied first. The slots left by the earlier steps hold up to 45 granules of a bank at BATCH 8,
    // and the 105 one-granule slots of a round then no longer fit.
    empty_store("before abandonment among valid slots");
    for (int round = 0; round < 4; round++) begin
      first_group = (round == 3) ? 0 : round * 7;
      last_group = (round >= 2) ? 15 : first_group + 6;
      x_pair = (round == 3) ? 14 : 0;
      settle();
      kept.delete();
      broken.delete();

      // FILL
      for (int b = 0; b < 8; b++)
        for (int group = first_group; group <= last_group; group++)
          for (int pair = 0; pair < 16; pair++) begin
            if (pair == x_pair || pair == x_pair + 1 || (round == 3 && pair > 1))
              continue;
            s = slot_at(b, group * 16 + pair);
            push_slot(s, KIND_ONE);
            kept.push_back(s);
          end
      wait_ingest();
      wait_until(vif.cycle + PUBLISH_BOUND + 2);

      // BREAK X WITH Y
      for (int b = 0; b < 8; b++)
        for (int group = first_group; group <= last_group; group++) begin
          gen_slot(KIND_ONE);
          push_slot_data(slot_at(b, group * 16 + x_pair), 2);
          push_slot(slot_at(b, group * 16 + x_pair + 1), KIND_ONE);
          broken.push_back(slot_at(b, group * 16 + x_pair));
          broken.push_back(slot_at(b, group * 16 + x_pair + 1));
        end
      wait_ingest();
      wait_until(vif.cycle + PUBLISH_BOUND + 2);

      // READ EVERY SLOT, THEN FREE ALL
      read_once_by_bank(kept);
      read_once_by_bank(broken);
      drain();
      check_free_granules($sformatf("abandonment among valid slots, round %0d", round));
      foreach (kept[i])
        queue_free(kept[i]);
      foreach (broken[i])
        if (i % 2 == 1)
          queue_free(broken[i]);
    end
    settle();
    check_free_granules("abandonment among valid slots, after freeing all");
    check_error_flags("abandonment among valid slots");
  endtask

  // OVERWRITES AROUND PUBLICATION
  // Each slot index takes one slot, in bank (index % 8), which is freed while empty, ingested, and ingested again 0 to
  // 9 BATCH + 18 cycles after its last beat. The gap steps by one cycle every four indices, and the kind of slot goes
  // round with the index, so for each kind some second claim meets the publication of its slot in the bank input
  // stage. The kinds move on one place every eight indices, so that each bank takes eight slots of each kind. Raw
  // slots alone would fill a bank at BATCH 8 and hold its second claims for good. A third claim follows once every
  // slot is published. Both claims must be rejected and leave the first data in place.
  task overwrite_at_publication();
    int kinds [4] = '{KIND_RAW, KIND_MIXED, KIND_ONE, KIND_SMALL};
    int slots [$];
    int s;
    int gap;
    for (int index = 0; index < 256; index++) begin
      s = slot_at(index % 8, index);
      if (slot_queued[s] || free_queued[s] != 0 || claim_outcome(s, vif.cycle) != 1) begin
        fail($sformatf("overwrite at publication: slot %03x is not empty", s));
        continue;
      end
      slots.push_back(s);
    end

    // FREES OF EMPTY SLOTS
    // They must set free_invalid and change nothing else, so the first claims below succeed.
    foreach (slots[i])
      queue_free(slots[i]);
    while (free_q.size() > 0)
      tick();

    // FIRST AND SECOND CLAIMS
    // The four slots of a group go to four banks. Where the gap allows, their first claims go back to back and their
    // second claims follow in the same order, so the other slots' beats fill part of each gap.
    for (int group = 0; group < slots.size(); group += 4) begin
      int size;
      size = (slots.size() - group < 4) ? slots.size() - group : 4;
      gap = (group / 4) % (9 * BATCH + 19);
      if (gap >= BATCH * (size - 1)) begin
        for (int i = group; i < group + size; i++)
          push_slot(slots[i], kinds[(i + i / 8) % 4]);
        push_idle(gap - BATCH * (size - 1));
        for (int i = group; i < group + size; i++)
          push_slot(slots[i], kinds[(i + i / 8 + 1) % 4]);
      end else begin
        for (int i = group; i < group + size; i++) begin
          push_slot(slots[i], kinds[(i + i / 8) % 4]);
          push_idle(gap);
          push_slot(slots[i], kinds[(i + i / 8 + 1) % 4]);
        end
      end
    end
    wait_ingest(40000);
    wait_until(vif.cycle + PUBLISH_BOUND + 2);

    // THIRD CLAIMS OF PUBLISHED SLOTS
    foreach (slots[i])
      push_slot(slots[i], KIND_ONE);
    check_store("overwrites around publication");
  endtask

  // INGEST ERRORS
  task test_errors();
    int a;
    int b;
    int t;
    int count;
    int abandoned [$];
    int targets [$];
    watchdog_cycles = 100000;

    // BROKEN BEAT SEQUENCES
    for (int round = 0; round < 32; round++) begin
      a = fresh_slot(round % 8);
      count = 1 + rnd_below(BATCH - 1);
      gen_slot(KIND_MIXED);
      case (round % 4)
        0: begin
          push_slot_data(a, count);
          b = fresh_slot((round + 3) % 8);
          push_slot(b, KIND_MIXED);
        end
        1: begin
          push_slot_data(a, count);
          b = fresh_slot(round % 8);
          push_slot(b, KIND_RAW);
        end
        2: begin
          t = vif.cycle;
          push_slot_data(a, BATCH - 1);
          push_idle(FREE_WINDOW + 8);
          wait_first_beat(a, t);
          tick(5);
          queue_free(a);
          b = fresh_slot((round + 1) % 8);
          push_slot(b, KIND_MIXED);
        end
        default: begin
          b = fresh_slot((round + 5) % 8);
          make_valid(b, KIND_MIXED);
          gen_slot(KIND_MIXED);
          push_slot_data(a, count);
          push_slot(b, KIND_ONE);
        end
      endcase
      abandoned.push_back(a);
      wait_ingest();
      if (round % 2 == 1) begin
        wait_until(vif.cycle + PUBLISH_BOUND + 2);
        t = abandoned.pop_front();
        queue_slot_reads(t);
        drain();
        push_slot(t, KIND_MIXED);
      end
    end
    foreach (abandoned[i])
      queue_slot_reads(abandoned[i]);
    check_store("broken beat sequences");

    // FREE MEETING THE ABANDONMENT OF ITS SLOT
    free_meets_abandon();

    // ABANDONMENT AMONG VALID SLOTS
    abandon_in_full_banks();

    // REPEATED OVERWRITES IN EVERY BANK
    for (int b = 0; b < 8; b++) begin
      targets.push_back(fresh_slot(b));
      push_slot(targets[b], KIND_MIXED);
    end
    wait_ingest();
    wait_until(vif.cycle + PUBLISH_BOUND + 2);
    for (int round = 0; round < 24; round++)
      push_slot(targets[7 - round % 8], round % 2 ? KIND_RAW : KIND_ONE);
    check_store("repeated overwrites");
    empty_store("repeated overwrites");

    // OVERWRITES AROUND PUBLICATION
    overwrite_at_publication();
    empty_store("errors");
    check_counters("errors");
  endtask

  // DROPPED RUNS
  // In each bank in turn, from empty, slot x goes in, then x again, whose claim is rejected, then slot y one beat
  // short, cut off at once by the first beat of slot z. The rejected claim and the abandonment each give back a
  // reserved run of RAW_GRANULES. Raw slots then fill what x and z leave, so a granule that a drop keeps or returns
  // twice shows in FREE_GRANULES, as a held first beat, or in the data read back. In banks 4 to 7 the second claim
  // waits until x is published, so it meets VALID rather than WRITING.
  task test_drops();
    int x;
    int y;
    int z;
    int s;
    int fill [$];
    int x_first;
    int waited;
    int accepted;
    logic [31:0] value;
    watchdog_cycles = 60000;
    for (int bank = 0; bank < 8; bank++) begin
      string what;
      what = $sformatf("drops in bank %0d", bank);

      // X, X AGAIN, Y CUT SHORT BY Z
      x = fresh_slot(bank);
      push_slot(x, KIND_RAW);
      if (bank >= 4)
        push_idle(IDLE_PUBLISH_BOUND + 1);
      push_slot(x, KIND_MIXED);
      y = fresh_slot(bank);
      gen_slot(KIND_RAW);
      push_slot_data(y, BATCH - 1);
      z = fresh_slot(bank);
      push_slot(z, KIND_RAW);
      wait_ingest();
      x_first = claim_first[x][claim_head[x]];
      if (trace)
        $display("trace %0d: %s, first beats of x %0d, x again %0d, y %0d, z %0d", vif.cycle, what, x_first,
                 ingest_first_cycle[x], ingest_first_cycle[y], ingest_first_cycle[z]);

      // Nothing holds a first beat before z's, so the port takes one beat a cycle up to it.
      if ((bank < 4 && ingest_first_cycle[x] != x_first + BATCH)
          || ingest_first_cycle[y] != ingest_first_cycle[x] + BATCH
          || ingest_first_cycle[z] != ingest_first_cycle[y] + BATCH - 1)
        fail($sformatf("%s: first beats of x %0d, x again %0d, y %0d and z %0d, expected a beat a cycle", what, x_first,
                       ingest_first_cycle[x], ingest_first_cycle[y], ingest_first_cycle[z]));

      // ERROR AND GRANULES ONCE X AND Z ARE PUBLISHED
      settle();
      apb_expect(ADDR_ERROR, (1 << ERR_OVERWRITE) | (1 << ERR_ORDER), what);
      check_error_flags(what);
      apb_expect(ADDR_FREE_GRANULES + 12'(4 * bank), 128 - 2 * RAW_GRANULES, {what, ": FREE_GRANULES"});
      check_free_granules(what);

      // RAW SLOTS IN EVERY GRANULE LEFT
      allow_stall = 1'b1;
      fill.delete();
      for (int i = 0; i < 128 / RAW_GRANULES - 2; i++) begin
        s = fresh_slot(bank);
        push_slot(s, KIND_RAW);
        fill.push_back(s);
      end
      waited = 0;
      while (ingest_q.size() > 0 && waited < IDLE_PUBLISH_BOUND + 10) begin
        tick();
        waited = ingest_fire ? 0 : waited + 1;
      end
      allow_stall = 1'b0;
      if (ingest_q.size() > 0) begin
        accepted = 0;
        foreach (fill[i])
          if (claim_last[fill[i]][claim_head[fill[i]]] != NEVER)
            accepted++;
        apb_read(ADDR_FREE_GRANULES + 12'(4 * bank), value);
        fail($sformatf("%s: %0d of %0d raw slots accepted, then ingest held with FREE_GRANULES%0d at %0d", what,
                       accepted, fill.size(), bank, value));
        return;
      end

      // X, Y AND Z READ BACK WITH THE FILL
      queue_slot_reads(y);
      check_store(what);
      apb_expect(ADDR_FREE_GRANULES + 12'(4 * bank), 128 % RAW_GRANULES, {what, ": FREE_GRANULES when full"});
      foreach (fill[i])
        queue_free(fill[i]);
      queue_free(x);
      queue_free(z);
      settle();
      apb_expect(ADDR_FREE_GRANULES + 12'(4 * bank), 32'd128, {what, ": FREE_GRANULES after freeing all"});
    end
    empty_store("drops");
    check_error_flags("drops");
    check_counters("drops");
  endtask

  // RANDOM TRAFFIC
  task test_random();
    watchdog_cycles = 40000;
    ingest_banks = 8'hff;
    ingest_mode = 2;
    live_limit = 20;
    idle_percent = 30;
    free_percent = 50;
    junk_percent = 3;
    set_reads(2);
    read_percent = 60;
    for (int round = 0; round < 4; round++) begin
      tick(1200 + rnd_below(400));
      write_ctrl(2'(rnd()));
    end
    stop_traffic();
    junk_percent = 0;
    read_percent = 100;
    check_store("random");
    check_counters("random");
    write_ctrl(2'b10);
    empty_store("random");
  endtask
