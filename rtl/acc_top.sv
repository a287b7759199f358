// Top level of the attribute store: ingest, allocation, reader scheduling, registers and eight banks.
module acc_top #(
  parameter int BATCH = acc_pkg::BATCH
) (
  // CORE CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,

  // INGEST
  input  logic ing_valid,
  output logic ing_ready,
  input  logic [6:0] ing_batch,
  input  logic [3:0] ing_pair,
  input  logic [255:0] ing_data,

  // READER PORT 0
  input  logic rd0_req_valid,
  output logic rd0_req_ready,
  input  logic [6:0] rd0_req_batch,
  input  logic [4:0] rd0_req_attr,
  input  logic [2:0] rd0_req_vertex,
  output logic rd0_rsp_valid,
  output logic [127:0] rd0_rsp_data,
  output logic rd0_rsp_error,

  // READER PORT 1
  input  logic rd1_req_valid,
  output logic rd1_req_ready,
  input  logic [6:0] rd1_req_batch,
  input  logic [4:0] rd1_req_attr,
  input  logic [2:0] rd1_req_vertex,
  output logic rd1_rsp_valid,
  output logic [127:0] rd1_rsp_data,
  output logic rd1_rsp_error,

  // READER PORT 2
  input  logic rd2_req_valid,
  output logic rd2_req_ready,
  input  logic [6:0] rd2_req_batch,
  input  logic [4:0] rd2_req_attr,
  input  logic [2:0] rd2_req_vertex,
  output logic rd2_rsp_valid,
  output logic [127:0] rd2_rsp_data,
  output logic rd2_rsp_error,

  // READER PORT 3
  input  logic rd3_req_valid,
  output logic rd3_req_ready,
  input  logic [6:0] rd3_req_batch,
  input  logic [4:0] rd3_req_attr,
  input  logic [2:0] rd3_req_vertex,
  output logic rd3_rsp_valid,
  output logic [127:0] rd3_rsp_data,
  output logic rd3_rsp_error,

  // FREE
  input  logic free_valid,
  output logic free_ready,
  input  logic [6:0] free_batch,
  input  logic [3:0] free_pair,

  // APB
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // SCAN
  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0] scan_in,                 // bits 36:32 are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0] scan_out
);

  localparam int BANKS = acc_pkg::BANKS;
  localparam int PORTS = acc_pkg::PORTS;

  // RESETS
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n;                            // also clears the port ready flops at once
  /* verilator lint_on SYNCASYNCNET */
  logic [BANKS-1:0] bank_rst_n;
  logic [BANKS-1:0] alloc_rst_n;
  logic ingest_rst_n;
  logic top_rst_n;
  logic west_rst_n;
  logic [3:0] open_delay;
  logic ports_open;

  acc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // The reset copies are identical flops, so synthesis would merge them into one that drives the
  // whole length of the block. Each copy is kept on its own so that it is placed near its loads.
  for (genvar k = 0; k < BANKS; k++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_rst_n[k] <= core_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      alloc_rst_n[k] <= core_rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ingest_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    top_rst_n <= core_rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    west_rst_n <= core_rst_n;
  end

  // Banks may register their reset once more, so the ports open a few cycles after release.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      open_delay <= '0;
    end else begin
      open_delay <= {open_delay[2:0], 1'b1};
    end
  end

  assign ports_open = open_delay[3];

  // INGEST BUS
  logic [BANKS-1:0] bus_valid;
  logic [BANKS-1:0] bus_first;
  logic [BANKS-1:0] bus_abort;
  logic [BANKS-1:0] beat_valid;
  logic [BANKS-1:0] beat_first;
  logic [BANKS-1:0] beat_abort;
  logic [7:0] bus_index;
  logic [255:0] bus_data;
  logic bus_compress;
  logic bus_provoking_last;
  logic [1:0] half_load;
  logic [1:0][7:0] half_index;                 // west and east halves of the row
  logic [1:0][255:0] half_data;
  logic [1:0] half_compress;
  logic [1:0] half_provoking_last;

  // ALLOCATION
  logic [BANKS-1:0] rsv_valid;
  logic [BANKS-1:0][6:0] rsv_base;
  logic [BANKS-1:0] place_valid;
  logic [BANKS-1:0][6:0] place_base;
  logic [BANKS-1:0][2:0] place_count;
  logic [BANKS-1:0] place_done;
  logic [BANKS-1:0][6:0] place_new_base;
  logic [BANKS-1:0][2:0] rel_valid;            // free, publish, drop
  logic [BANKS-1:0][2:0][6:0] rel_base;
  logic [BANKS-1:0][2:0][2:0] rel_count;
  logic [BANKS-1:0] run_free;
  logic [BANKS-1:0][7:0] free_granules;

  // GRANTS
  logic [BANKS-1:0] gnt_read;
  logic [BANKS-1:0] gnt_write;
  logic [BANKS-1:0] gnt_free;
  logic [BANKS-1:0][1:0] gnt_port;
  logic [BANKS-1:0][7:0] gnt_index;
  logic [BANKS-1:0] gnt_attr_odd;
  logic [BANKS-1:0][2:0] gnt_vertex;

  // BANK STATUS AND RETURNS
  logic [BANKS-1:0] wr_demand;
  logic [BANKS-1:0] buf_ready;
  logic [BANKS-1:0] bank_rsp_valid;
  logic [BANKS-1:0][1:0] bank_rsp_port;
  logic [BANKS-1:0][127:0] bank_rsp_data;
  logic [BANKS-1:0] bank_rsp_error;
  logic [BANKS-1:0] err_overwrite;
  logic [BANKS-1:0] err_free_invalid;

  // FREE QUEUE
  logic [PORTS-1:0][1:0] port_queued;
  logic [PORTS-1:0] port_grant;
  logic [1:0] free_port_valid;
  logic [1:0][10:0] free_port_tag;
  logic [BANKS-1:0][2:0] free_queue_fill;
  logic [BANKS-1:0][acc_pkg::FREE_DEPTH-1:0][7:0] free_queue_index;
  logic [BANKS-1:0] free_head_valid;
  logic [BANKS-1:0][7:0] free_head_index;
  logic [BANKS-1:0] free_head_more;
  logic [BANKS-1:0] free_take;

  // REGISTERS
  logic ctrl_compress;
  logic ctrl_provoking_last;
  logic ev_beat;
  logic ev_order;
  logic ev_overwrite;
  logic ev_free_invalid;
  logic acc_valid;
  logic acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic acc_error;

  // PORT VECTORS
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0][6:0] req_batch;
  logic [PORTS-1:0][4:0] req_attr;
  logic [PORTS-1:0][2:0] req_vertex;
  logic [PORTS-1:0] rsp_valid;
  logic [PORTS-1:0][127:0] rsp_data;
  logic [PORTS-1:0] rsp_error;

  assign req_valid = {rd3_req_valid, rd2_req_valid, rd1_req_valid, rd0_req_valid};
  assign req_batch = {rd3_req_batch, rd2_req_batch, rd1_req_batch, rd0_req_batch};
  assign req_attr = {rd3_req_attr, rd2_req_attr, rd1_req_attr, rd0_req_attr};
  assign req_vertex = {rd3_req_vertex, rd2_req_vertex, rd1_req_vertex, rd0_req_vertex};
  assign {rd3_req_ready, rd2_req_ready, rd1_req_ready, rd0_req_ready} = req_ready;
  assign {rd3_rsp_valid, rd2_rsp_valid, rd1_rsp_valid, rd0_rsp_valid} = rsp_valid;
  assign {rd3_rsp_data, rd2_rsp_data, rd1_rsp_data, rd0_rsp_data} = rsp_data;
  assign {rd3_rsp_error, rd2_rsp_error, rd1_rsp_error, rd0_rsp_error} = rsp_error;

  // INGEST
  acc_ingest #(
    .BATCH (BATCH)
  ) u_ingest (
    .clk                 (clk),
    .rst_n               (ingest_rst_n),
    .port_rst_n          (core_rst_n),
    .ports_open          (ports_open),
    .ing_valid           (ing_valid),
    .ing_ready           (ing_ready),
    .ing_batch           (ing_batch),
    .ing_pair            (ing_pair),
    .ing_data            (ing_data),
    .ctrl_compress       (ctrl_compress),
    .ctrl_provoking_last (ctrl_provoking_last),
    .buf_ready           (buf_ready),
    .run_free            (run_free),
    .free_push           (free_valid & free_ready),
    .free_tag            ({free_batch, free_pair}),
    .free_port_valid     (free_port_valid),
    .free_port_tag       (free_port_tag),
    .free_queue_fill     (free_queue_fill),
    .free_queue_index    (free_queue_index),
    .bus_valid           (bus_valid),
    .half_load           (half_load),
    .bus_first           (bus_first),
    .bus_abort           (bus_abort),
    .bus_index           (bus_index),
    .bus_data            (bus_data),
    .bus_compress        (bus_compress),
    .bus_provoking_last  (bus_provoking_last),
    .ev_beat             (ev_beat),
    .ev_order            (ev_order)
  );

  // BUS REGISTERS OF THE HALVES
  // One register could not reach both ends of the row in a cycle, so each half has its own,
  // placed among its four banks. It loads only with a beat for one of them, which is when the
  // bank reads it. Its load flag comes from a register of its own in u_ingest, equal to the OR of
  // the half's four beat flags, so that the flag drives the load enable of about 260 flops with no
  // gate in front.
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (half_load[h]) begin
        half_index[h] <= bus_index;
        half_data[h] <= bus_data;
        half_compress[h] <= bus_compress;
        half_provoking_last[h] <= bus_provoking_last;
      end
    end
  end

  // ALLOCATORS
  for (genvar k = 0; k < BANKS; k++) begin : g_alloc
    // The beat flags are registered again beside the bank, and the allocator registers its own copy
    // of the first-beat flag. Index, data and CTRL are delayed to stay aligned, in the register of
    // each half of the row.
    always_ff @(posedge clk) begin
      if (!alloc_rst_n[k]) begin
        beat_valid[k] <= 1'b0;
        beat_first[k] <= 1'b0;
        beat_abort[k] <= 1'b0;
      end else begin
        beat_valid[k] <= bus_valid[k];
        beat_first[k] <= bus_first[k];
        beat_abort[k] <= bus_abort[k];
      end
    end

    acc_alloc #(
      .BATCH (BATCH)
    ) u_alloc (
      .clk            (clk),
      .rst_n          (alloc_rst_n[k]),
      .bus_first      (bus_first[k]),
      .rsv_valid      (rsv_valid[k]),
      .rsv_base       (rsv_base[k]),
      .place_valid    (place_valid[k]),
      .place_base     (place_base[k]),
      .place_count    (place_count[k]),
      .place_done     (place_done[k]),
      .place_new_base (place_new_base[k]),
      .rel_valid      (rel_valid[k]),
      .rel_base       (rel_base[k]),
      .rel_count      (rel_count[k]),
      .run_free       (run_free[k]),
      .free_count     (free_granules[k])
    );
  end

  // SCHEDULER
  acc_sched u_sched (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .port_rst_n   (core_rst_n),
    .ports_open   (ports_open),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_batch    (req_batch),
    .req_attr     (req_attr),
    .req_vertex   (req_vertex),
    .port_queued  (port_queued),
    .port_grant   (port_grant),
    .wr_demand    (wr_demand),
    .free_valid   (free_head_valid),
    .free_index   (free_head_index),
    .free_more    (free_head_more),
    .free_take    (free_take),
    .gnt_read     (gnt_read),
    .gnt_write    (gnt_write),
    .gnt_free     (gnt_free),
    .gnt_port     (gnt_port),
    .gnt_index    (gnt_index),
    .gnt_attr_odd (gnt_attr_odd),
    .gnt_vertex   (gnt_vertex)
  );

  // FREE QUEUE
  acc_free_queue u_free_queue (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .port_rst_n  (core_rst_n),
    .ports_open  (ports_open),
    .free_valid  (free_valid),
    .free_ready  (free_ready),
    .free_batch  (free_batch),
    .free_pair   (free_pair),
    .port_queued (port_queued),
    .port_grant  (port_grant),
    .port_valid  (free_port_valid),
    .port_tag    (free_port_tag),
    .queue_fill  (free_queue_fill),
    .queue_index (free_queue_index),
    .head_valid  (free_head_valid),
    .head_index  (free_head_index),
    .head_more   (free_head_more),
    .take        (free_take)
  );

  // RETURNS
  acc_return u_return (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .bank_valid (bank_rsp_valid),
    .bank_port  (bank_rsp_port),
    .bank_data  (bank_rsp_data),
    .bank_error (bank_rsp_error),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_error  (rsp_error)
  );

  // BANK EVENTS
  // Each bank's events are registered beside it before they are merged, because the merge is up
  // to 600 um from the end banks (run top-12 missed setup by 206 ps at ev_overwrite after its
  // clock tree). ERROR takes an event one cycle later.
  logic [BANKS-1:0] bank_overwrite;
  logic [BANKS-1:0] bank_free_invalid;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      bank_overwrite <= '0;
      bank_free_invalid <= '0;
      ev_overwrite <= 1'b0;
      ev_free_invalid <= 1'b0;
    end else begin
      bank_overwrite <= err_overwrite;
      bank_free_invalid <= err_free_invalid;
      ev_overwrite <= |bank_overwrite;
      ev_free_invalid <= |bank_free_invalid;
    end
  end

  // REGISTER FILE
  acc_regs #(
    .BATCH (BATCH)
  ) u_regs (
    .clk                 (clk),
    .rst_n               (west_rst_n),
    .acc_valid           (acc_valid),
    .acc_write           (acc_write),
    .acc_addr            (acc_addr),
    .acc_wdata           (acc_wdata),
    .acc_rdata           (acc_rdata),
    .acc_error           (acc_error),
    .ctrl_provoking_last (ctrl_provoking_last),
    .ctrl_compress       (ctrl_compress),
    .ev_beat             (ev_beat),
    .ev_return           (rsp_valid),
    .ev_overwrite        (ev_overwrite),
    .ev_order            (ev_order),
    .ev_read_invalid     (|(rsp_valid & rsp_error)),
    .ev_free_invalid     (ev_free_invalid),
    .free_granules       (free_granules)
  );

  // APB BRIDGE
  acc_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (apb_psel),
    .penable       (apb_penable),
    .pwrite        (apb_pwrite),
    .paddr         (apb_paddr),
    .pwdata        (apb_pwdata),
    .prdata        (apb_prdata),
    .pready        (apb_pready),
    .pslverr       (apb_pslverr),
    .clk           (clk),
    .test_mode     (test_mode),
    .core_in_reset (!west_rst_n),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_rdata     (acc_rdata),
    .acc_error     (acc_error)
  );

  // BANKS

  acc_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[0]),
    .ctrl_compress       (half_compress[0]),
    .ctrl_provoking_last (half_provoking_last[0]),
    .beat_valid          (beat_valid[0]),
    .beat_first          (beat_first[0]),
    .beat_abort          (beat_abort[0]),
    .beat_index          (half_index[0]),
    .beat_data           (half_data[0]),
    .rsv_valid           (rsv_valid[0]),
    .rsv_base            (rsv_base[0]),
    .place_valid         (place_valid[0]),
    .place_base          (place_base[0]),
    .place_count         (place_count[0]),
    .place_done          (place_done[0]),
    .place_new_base      (place_new_base[0]),
    .gnt_read            (gnt_read[0]),
    .gnt_write           (gnt_write[0]),
    .gnt_free            (gnt_free[0]),
    .gnt_port            (gnt_port[0]),
    .gnt_index           (gnt_index[0]),
    .gnt_attr_odd        (gnt_attr_odd[0]),
    .gnt_vertex          (gnt_vertex[0]),
    .wr_demand           (wr_demand[0]),
    .buf_ready           (buf_ready[0]),
    .rsp_valid           (bank_rsp_valid[0]),
    .rsp_port            (bank_rsp_port[0]),
    .rsp_data            (bank_rsp_data[0]),
    .rsp_error           (bank_rsp_error[0]),
    .rel_free_valid      (rel_valid[0][0]),
    .rel_free_base       (rel_base[0][0]),
    .rel_free_count      (rel_count[0][0]),
    .rel_pub_valid       (rel_valid[0][1]),
    .rel_pub_base        (rel_base[0][1]),
    .rel_pub_count       (rel_count[0][1]),
    .rel_drop_valid      (rel_valid[0][2]),
    .rel_drop_base       (rel_base[0][2]),
    .rel_drop_count      (rel_count[0][2]),
    .err_overwrite       (err_overwrite[0]),
    .err_free_invalid    (err_free_invalid[0]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  acc_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[1]),
    .ctrl_compress       (half_compress[0]),
    .ctrl_provoking_last (half_provoking_last[0]),
    .beat_valid          (beat_valid[1]),
    .beat_first          (beat_first[1]),
    .beat_abort          (beat_abort[1]),
    .beat_index          (half_index[0]),
    .beat_data           (half_data[0]),
    .rsv_valid           (rsv_valid[1]),
    .rsv_base            (rsv_base[1]),
    .place_valid         (place_valid[1]),
    .place_base          (place_base[1]),
    .place_count         (place_count[1]),
    .place_done          (place_done[1]),
    .place_new_base      (place_new_base[1]),
    .gnt_read            (gnt_read[1]),
    .gnt_write           (gnt_write[1]),
    .gnt_free            (gnt_free[1]),
    .gnt_port            (gnt_port[1]),
    .gnt_index           (gnt_index[1]),
    .gnt_attr_odd        (gnt_attr_odd[1]),
    .gnt_vertex          (gnt_vertex[1]),
    .wr_demand           (wr_demand[1]),
    .buf_ready           (buf_ready[1]),
    .rsp_valid           (bank_rsp_valid[1]),
    .rsp_port            (bank_rsp_port[1]),
    .rsp_data            (bank_rsp_data[1]),
    .rsp_error           (bank_rsp_error[1]),
    .rel_free_valid      (rel_valid[1][0]),
    .rel_free_base       (rel_base[1][0]),
    .rel_free_count      (rel_count[1][0]),
    .rel_pub_valid       (rel_valid[1][1]),
    .rel_pub_base        (rel_base[1][1]),
    .rel_pub_count       (rel_count[1][1]),
    .rel_drop_valid      (rel_valid[1][2]),
    .rel_drop_base       (rel_base[1][2]),
    .rel_drop_count      (rel_count[1][2]),
    .err_overwrite       (err_overwrite[1]),
    .err_free_invalid    (err_free_invalid[1]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  acc_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[2]),
    .ctrl_compress       (half_compress[0]),
    .ctrl_provoking_last (half_provoking_last[0]),
    .beat_valid          (beat_valid[2]),
    .beat_first          (beat_first[2]),
    .beat_abort          (beat_abort[2]),
    .beat_index          (half_index[0]),
    .beat_data           (half_data[0]),
    .rsv_valid           (rsv_valid[2]),
    .rsv_base            (rsv_base[2]),
    .place_valid         (place_valid[2]),
    .place_base          (place_base[2]),
    .place_count         (place_count[2]),
    .place_done          (place_done[2]),
    .place_new_base      (place_new_base[2]),
    .gnt_read            (gnt_read[2]),
    .gnt_write           (gnt_write[2]),
    .gnt_free            (gnt_free[2]),
    .gnt_port            (gnt_port[2]),
    .gnt_index           (gnt_index[2]),
    .gnt_attr_odd        (gnt_attr_odd[2]),
    .gnt_vertex          (gnt_vertex[2]),
    .wr_demand           (wr_demand[2]),
    .buf_ready           (buf_ready[2]),
    .rsp_valid           (bank_rsp_valid[2]),
    .rsp_port            (bank_rsp_port[2]),
    .rsp_data            (bank_rsp_data[2]),
    .rsp_error           (bank_rsp_error[2]),
    .rel_free_valid      (rel_valid[2][0]),
    .rel_free_base       (rel_base[2][0]),
    .rel_free_count      (rel_count[2][0]),
    .rel_pub_valid       (rel_valid[2][1]),
    .rel_pub_base        (rel_base[2][1]),
    .rel_pub_count       (rel_count[2][1]),
    .rel_drop_valid      (rel_valid[2][2]),
    .rel_drop_base       (rel_base[2][2]),
    .rel_drop_count      (rel_count[2][2]),
    .err_overwrite       (err_overwrite[2]),
    .err_free_invalid    (err_free_invalid[2]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  acc_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[3]),
    .ctrl_compress       (half_compress[0]),
    .ctrl_provoking_last (half_provoking_last[0]),
    .beat_valid          (beat_valid[3]),
    .beat_first          (beat_first[3]),
    .beat_abort          (beat_abort[3]),
    .beat_index          (half_index[0]),
    .beat_data           (half_data[0]),
    .rsv_valid           (rsv_valid[3]),
    .rsv_base            (rsv_base[3]),
    .place_valid         (place_valid[3]),
    .place_base          (place_base[3]),
    .place_count         (place_count[3]),
    .place_done          (place_done[3]),
    .place_new_base      (place_new_base[3]),
    .gnt_read            (gnt_read[3]),
    .gnt_write           (gnt_write[3]),
    .gnt_free            (gnt_free[3]),
    .gnt_port            (gnt_port[3]),
    .gnt_index           (gnt_index[3]),
    .gnt_attr_odd        (gnt_attr_odd[3]),
    .gnt_vertex          (gnt_vertex[3]),
    .wr_demand           (wr_demand[3]),
    .buf_ready           (buf_ready[3]),
    .rsp_valid           (bank_rsp_valid[3]),
    .rsp_port            (bank_rsp_port[3]),
    .rsp_data            (bank_rsp_data[3]),
    .rsp_error           (bank_rsp_error[3]),
    .rel_free_valid      (rel_valid[3][0]),
    .rel_free_base       (rel_base[3][0]),
    .rel_free_count      (rel_count[3][0]),
    .rel_pub_valid       (rel_valid[3][1]),
    .rel_pub_base        (rel_base[3][1]),
    .rel_pub_count       (rel_count[3][1]),
    .rel_drop_valid      (rel_valid[3][2]),
    .rel_drop_base       (rel_base[3][2]),
    .rel_drop_count      (rel_count[3][2]),
    .err_overwrite       (err_overwrite[3]),
    .err_free_invalid    (err_free_invalid[3]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  acc_bank u_bank4 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[4]),
    .ctrl_compress       (half_compress[1]),
    .ctrl_provoking_last (half_provoking_last[1]),
    .beat_valid          (beat_valid[4]),
    .beat_first          (beat_first[4]),
    .beat_abort          (beat_abort[4]),
    .beat_index          (half_index[1]),
    .beat_data           (half_data[1]),
    .rsv_valid           (rsv_valid[4]),
    .rsv_base            (rsv_base[4]),
    .place_valid         (place_valid[4]),
    .place_base          (place_base[4]),
    .place_count         (place_count[4]),
    .place_done          (place_done[4]),
    .place_new_base      (place_new_base[4]),
    .gnt_read            (gnt_read[4]),
    .gnt_write           (gnt_write[4]),
    .gnt_free            (gnt_free[4]),
    .gnt_port            (gnt_port[4]),
    .gnt_index           (gnt_index[4]),
    .gnt_attr_odd        (gnt_attr_odd[4]),
    .gnt_vertex          (gnt_vertex[4]),
    .wr_demand           (wr_demand[4]),
    .buf_ready           (buf_ready[4]),
    .rsp_valid           (bank_rsp_valid[4]),
    .rsp_port            (bank_rsp_port[4]),
    .rsp_data            (bank_rsp_data[4]),
    .rsp_error           (bank_rsp_error[4]),
    .rel_free_valid      (rel_valid[4][0]),
    .rel_free_base       (rel_base[4][0]),
    .rel_free_count      (rel_count[4][0]),
    .rel_pub_valid       (rel_valid[4][1]),
    .rel_pub_base        (rel_base[4][1]),
    .rel_pub_count       (rel_count[4][1]),
    .rel_drop_valid      (rel_valid[4][2]),
    .rel_drop_base       (rel_base[4][2]),
    .rel_drop_count      (rel_count[4][2]),
    .err_overwrite       (err_overwrite[4]),
    .err_free_invalid    (err_free_invalid[4]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  acc_bank u_bank5 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[5]),
    .ctrl_compress       (half_compress[1]),
    .ctrl_provoking_last (half_provoking_last[1]),
    .beat_valid          (beat_valid[5]),
    .beat_first          (beat_first[5]),
    .beat_abort          (beat_abort[5]),
    .beat_index          (half_index[1]),
    .beat_data           (half_data[1]),
    .rsv_valid           (rsv_valid[5]),
    .rsv_base            (rsv_base[5]),
    .place_valid         (place_valid[5]),
    .place_base          (place_base[5]),
    .place_count         (place_count[5]),
    .place_done          (place_done[5]),
    .place_new_base      (place_new_base[5]),
    .gnt_read            (gnt_read[5]),
    .gnt_write           (gnt_write[5]),
    .gnt_free            (gnt_free[5]),
    .gnt_port            (gnt_port[5]),
    .gnt_index           (gnt_index[5]),
    .gnt_attr_odd        (gnt_attr_odd[5]),
    .gnt_vertex          (gnt_vertex[5]),
    .wr_demand           (wr_demand[5]),
    .buf_ready           (buf_ready[5]),
    .rsp_valid           (bank_rsp_valid[5]),
    .rsp_port            (bank_rsp_port[5]),
    .rsp_data            (bank_rsp_data[5]),
    .rsp_error           (bank_rsp_error[5]),
    .rel_free_valid      (rel_valid[5][0]),
    .rel_free_base       (rel_base[5][0]),
    .rel_free_count      (rel_count[5][0]),
    .rel_pub_valid       (rel_valid[5][1]),
    .rel_pub_base        (rel_base[5][1]),
    .rel_pub_count       (rel_count[5][1]),
    .rel_drop_valid      (rel_valid[5][2]),
    .rel_drop_base       (rel_base[5][2]),
    .rel_drop_count      (rel_count[5][2]),
    .err_overwrite       (err_overwrite[5]),
    .err_free_invalid    (err_free_invalid[5]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
  );

  acc_bank u_bank6 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[6]),
    .ctrl_compress       (half_compress[1]),
    .ctrl_provoking_last (half_provoking_last[1]),
    .beat_valid          (beat_valid[6]),
    .beat_first          (beat_first[6]),
    .beat_abort          (beat_abort[6]),
    .beat_index          (half_index[1]),
    .beat_data           (half_data[1]),
    .rsv_valid           (rsv_valid[6]),
    .rsv_base            (rsv_base[6]),
    .place_valid         (place_valid[6]),
    .place_base          (place_base[6]),
    .place_count         (place_count[6]),
    .place_done          (place_done[6]),
    .place_new_base      (place_new_base[6]),
    .gnt_read            (gnt_read[6]),
    .gnt_write           (gnt_write[6]),
    .gnt_free            (gnt_free[6]),
    .gnt_port            (gnt_port[6]),
    .gnt_index           (gnt_index[6]),
    .gnt_attr_odd        (gnt_attr_odd[6]),
    .gnt_vertex          (gnt_vertex[6]),
    .wr_demand           (wr_demand[6]),
    .buf_ready           (buf_ready[6]),
    .rsp_valid           (bank_rsp_valid[6]),
    .rsp_port            (bank_rsp_port[6]),
    .rsp_data            (bank_rsp_data[6]),
    .rsp_error           (bank_rsp_error[6]),
    .rel_free_valid      (rel_valid[6][0]),
    .rel_free_base       (rel_base[6][0]),
    .rel_free_count      (rel_count[6][0]),
    .rel_pub_valid       (rel_valid[6][1]),
    .rel_pub_base        (rel_base[6][1]),
    .rel_pub_count       (rel_count[6][1]),
    .rel_drop_valid      (rel_valid[6][2]),
    .rel_drop_base       (rel_base[6][2]),
    .rel_drop_count      (rel_count[6][2]),
    .err_overwrite       (err_overwrite[6]),
    .err_free_invalid    (err_free_invalid[6]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  acc_bank u_bank7 (
    .clk                 (clk),
    .rst_n               (bank_rst_n[7]),
    .ctrl_compress       (half_compress[1]),
    .ctrl_provoking_last (half_provoking_last[1]),
    .beat_valid          (beat_valid[7]),
    .beat_first          (beat_first[7]),
    .beat_abort          (beat_abort[7]),
    .beat_index          (half_index[1]),
    .beat_data           (half_data[1]),
    .rsv_valid           (rsv_valid[7]),
    .rsv_base            (rsv_base[7]),
    .place_valid         (place_valid[7]),
    .place_base          (place_base[7]),
    .place_count         (place_count[7]),
    .place_done          (place_done[7]),
    .place_new_base      (place_new_base[7]),
    .gnt_read            (gnt_read[7]),
    .gnt_write           (gnt_write[7]),
    .gnt_free            (gnt_free[7]),
    .gnt_port            (gnt_port[7]),
    .gnt_index           (gnt_index[7]),
    .gnt_attr_odd        (gnt_attr_odd[7]),
    .gnt_vertex          (gnt_vertex[7]),
    .wr_demand           (wr_demand[7]),
    .buf_ready           (buf_ready[7]),
    .rsp_valid           (bank_rsp_valid[7]),
    .rsp_port            (bank_rsp_port[7]),
    .rsp_data            (bank_rsp_data[7]),
    .rsp_error           (bank_rsp_error[7]),
    .rel_free_valid      (rel_valid[7][0]),
    .rel_free_base       (rel_base[7][0]),
    .rel_free_count      (rel_count[7][0]),
    .rel_pub_valid       (rel_valid[7][1]),
    .rel_pub_base        (rel_base[7][1]),
    .rel_pub_count       (rel_count[7][1]),
    .rel_drop_valid      (rel_valid[7][2]),
    .rel_drop_base       (rel_base[7][2]),
    .rel_drop_count      (rel_count[7][2]),
    .err_overwrite       (err_overwrite[7]),
    .err_free_invalid    (err_free_invalid[7]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[36:32] = '0;

  // INVARIANTS
`ifndef SYNTHESIS
  // A bank's dropped-run size is 0 until its first drop and RUN_MAX granules after it, so the bits that are 0 in
  // RUN_MAX never rise. The mode constraints hold those bits at 0 by case analysis, which rests on this check.
  localparam logic [2:0] DROP_SIZE = 3'(acc_pkg::RUN_MAX);

  logic drop_checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_checking <= 1'b1;
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_drop_check
    always @(posedge clk) begin
      if (drop_checking && rst_n) begin
        assert (rel_count[k][2] == 3'd0 || rel_count[k][2] == DROP_SIZE)
          else $error("acc_top: bank %0d dropped-run size %b", k, rel_count[k][2]);
      end
    end
  end
`endif

endmodule
