`timescale 1ns/1ps

interface acc_tb_if;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real pclk_half_ns = 5.0;
  int cycle = 0;
  logic ing_valid = 1'b0;
  logic [6:0] ing_batch = '0;
  logic [3:0] ing_pair = '0;
  logic [255:0] ing_data = '0;
  logic ing_ready;
  logic [3:0] rd_valid = '0;
  logic [3:0][6:0] rd_batch = '0;
  logic [3:0][4:0] rd_attr = '0;
  logic [3:0][2:0] rd_vertex = '0;
  logic [3:0] rd_ready;
  logic [3:0] rsp_valid;
  logic [3:0] rsp_error;
  logic [3:0][127:0] rsp_data;
  logic free_valid = 1'b0;
  logic [6:0] free_batch = '0;
  logic [3:0] free_pair = '0;
  logic free_ready;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // INPUT PINS
  // The class writes the fields above, and the design sees these copies a delta later. Driven straight from the
  // class, the flattened netlist that the mutant runs use kept some combinational nets stale at the next clock edge.
  logic ing_valid_pin;
  logic [6:0] ing_batch_pin;
  logic [3:0] ing_pair_pin;
  logic [255:0] ing_data_pin;
  logic [3:0] rd_valid_pin;
  logic [3:0][6:0] rd_batch_pin;
  logic [3:0][4:0] rd_attr_pin;
  logic [3:0][2:0] rd_vertex_pin;
  logic free_valid_pin;
  logic [6:0] free_batch_pin;
  logic [3:0] free_pair_pin;
  logic rst_n_pin;
  logic presetn_pin;
  logic apb_psel_pin;
  logic apb_penable_pin;
  logic apb_pwrite_pin;
  logic [11:0] apb_paddr_pin;
  logic [31:0] apb_pwdata_pin;

  always @(ing_valid) ing_valid_pin <= ing_valid;
  always @(ing_batch) ing_batch_pin <= ing_batch;
  always @(ing_pair) ing_pair_pin <= ing_pair;
  always @(ing_data) ing_data_pin <= ing_data;
  always @(rd_valid) rd_valid_pin <= rd_valid;
  always @(rd_batch) rd_batch_pin <= rd_batch;
  always @(rd_attr) rd_attr_pin <= rd_attr;
  always @(rd_vertex) rd_vertex_pin <= rd_vertex;
  always @(free_valid) free_valid_pin <= free_valid;
  always @(free_batch) free_batch_pin <= free_batch;
  always @(free_pair) free_pair_pin <= free_pair;
  always @(rst_n) rst_n_pin <= rst_n;
  always @(presetn) presetn_pin <= presetn;
  always @(apb_psel) apb_psel_pin <= apb_psel;
  always @(apb_penable) apb_penable_pin <= apb_penable;
  always @(apb_pwrite) apb_pwrite_pin <= apb_pwrite;
  always @(apb_paddr) apb_paddr_pin <= apb_paddr;
  always @(apb_pwdata) apb_pwdata_pin <= apb_pwdata;
endinterface

import acc_pkg::*;

class acc_tb_env;

  // TIMING LIMITS
  localparam int READ_LATENCY = 11;
  localparam int PUBLISH_BOUND = 40 * BATCH + 32;
  localparam int IDLE_PUBLISH_BOUND = 9 * BATCH + 18;   // with no read on the bank
  localparam int FREE_WINDOW = 96;
  localparam int RAW_GRANULES = (2 * BATCH + 3) / 4;

  // BENCH SIZES
  localparam int SLOT_COUNT = 2048;
  localparam int HISTORY = 4;                     // claims kept per slot for late returns
  localparam int NEVER = 32'h3fff_ffff;
  localparam int STALL_LIMIT = 4000;
  localparam int MAX_ERRORS = 40;
  localparam int CASE_LINES = 16384;

  // ERROR BITS
  localparam int ERR_OVERWRITE = 0;
  localparam int ERR_ORDER = 1;
  localparam int ERR_READ = 2;
  localparam int ERR_FREE = 3;
  localparam int ERR_ADDRESS = 4;

  virtual acc_tb_if vif;
  int errors = 0;
  string test_name;
  int watchdog_cycles = 400000;

  function new(virtual acc_tb_if bus);
    vif = bus;
  endfunction

  // RESULTS
  function void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", vif.cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  task finish_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // RANDOM NUMBERS
  // Our own generator keeps every run repeatable whatever the simulator does with $urandom.
  logic [63:0] rng_state = 64'h9e37_79b9_7f4a_7c15;

  function logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[63:32];
  endfunction

  function int rnd_below(int limit);
    return (limit <= 1) ? 0 : int'(rnd() % limit);
  endfunction

`include "acc_tb_env.svh"

  task watchdog();
    forever begin
      @(posedge vif.clk);
      if (vif.cycle > watchdog_cycles) begin
        $display("ERROR cycle %0d: watchdog expired in test %s", vif.cycle, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // TEST SELECTION
  task run(input string name, input int seed);
    test_name = name;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rnd());
    model_init();
    init_ports();
    fork
      driver_loop();
      watchdog();
    join_none
    start_reset();

    case (test_name)
      "workload": test_workload();
      "raw": test_raw();
      "order": test_order();
      "full": test_full();
      "ctrl": test_ctrl();
      "regs": test_regs();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "encode": test_encode();
      "errors": test_errors();
      "drops": test_drops();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  endtask
endclass

module acc_tb;

  acc_tb_if bus();
  acc_tb_env env;
  real core_period;
  string test_name;
  int seed;
  int file;

  // CLOCKS
  initial begin
    core_period = 0.943;
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core clock period %0.3f ns", core_period);
    forever begin
      #(core_period / 2.0);
      bus.clk = 1'b1;
      #(core_period / 2.0);
      bus.clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges walk across the core clock.
  initial begin
    #3.7;
    forever begin
      #(bus.pclk_half_ns);
      bus.pclk = ~bus.pclk;
    end
  end

  always @(posedge bus.clk)
    bus.cycle <= bus.cycle + 1;

  // SCAN INPUTS
  // Scan enable is held low, so no flop may take its scan input. The scan inputs carry random bits in every run, and a
  // flop that took one would corrupt what the checks compare. This stands behind the two-cycle paths from the scan
  // inputs in mode func.
  logic [36:0] scan_noise = '0;

  always @(negedge bus.clk)
    scan_noise <= 37'({$urandom, $urandom});

  // DUT
  acc_top dut (
    .clk(bus.clk),
    .rst_n(bus.rst_n_pin),
    .ing_valid(bus.ing_valid_pin),
    .ing_ready(bus.ing_ready),
    .ing_batch(bus.ing_batch_pin),
    .ing_pair(bus.ing_pair_pin),
    .ing_data(bus.ing_data_pin),
    .rd0_req_valid(bus.rd_valid_pin[0]),
    .rd0_req_ready(bus.rd_ready[0]),
    .rd0_req_batch(bus.rd_batch_pin[0]),
    .rd0_req_attr(bus.rd_attr_pin[0]),
    .rd0_req_vertex(bus.rd_vertex_pin[0]),
    .rd0_rsp_valid(bus.rsp_valid[0]),
    .rd0_rsp_data(bus.rsp_data[0]),
    .rd0_rsp_error(bus.rsp_error[0]),
    .rd1_req_valid(bus.rd_valid_pin[1]),
    .rd1_req_ready(bus.rd_ready[1]),
    .rd1_req_batch(bus.rd_batch_pin[1]),
    .rd1_req_attr(bus.rd_attr_pin[1]),
    .rd1_req_vertex(bus.rd_vertex_pin[1]),
    .rd1_rsp_valid(bus.rsp_valid[1]),
    .rd1_rsp_data(bus.rsp_data[1]),
    .rd1_rsp_error(bus.rsp_error[1]),
    .rd2_req_valid(bus.rd_valid_pin[2]),
    .rd2_req_ready(bus.rd_ready[2]),
    .rd2_req_batch(bus.rd_batch_pin[2]),
    .rd2_req_attr(bus.rd_attr_pin[2]),
    .rd2_req_vertex(bus.rd_vertex_pin[2]),
    .rd2_rsp_valid(bus.rsp_valid[2]),
    .rd2_rsp_data(bus.rsp_data[2]),
    .rd2_rsp_error(bus.rsp_error[2]),
    .rd3_req_valid(bus.rd_valid_pin[3]),
    .rd3_req_ready(bus.rd_ready[3]),
    .rd3_req_batch(bus.rd_batch_pin[3]),
    .rd3_req_attr(bus.rd_attr_pin[3]),
    .rd3_req_vertex(bus.rd_vertex_pin[3]),
    .rd3_rsp_valid(bus.rsp_valid[3]),
    .rd3_rsp_data(bus.rsp_data[3]),
    .rd3_rsp_error(bus.rsp_error[3]),
    .free_valid(bus.free_valid_pin),
    .free_ready(bus.free_ready),
    .free_batch(bus.free_batch_pin),
    .free_pair(bus.free_pair_pin),
    .pclk(bus.pclk),
    .presetn(bus.presetn_pin),
    .apb_psel(bus.apb_psel_pin),
    .apb_penable(bus.apb_penable_pin),
    .apb_pwrite(bus.apb_pwrite_pin),
    .apb_paddr(bus.apb_paddr_pin),
    .apb_pwdata(bus.apb_pwdata_pin),
    .apb_prdata(bus.apb_prdata),
    .apb_pready(bus.apb_pready),
    .apb_pslverr(bus.apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_noise),
    .scan_out()
  );

  // REFERENCE CASES
  // The file is read only by the run that uses it, since a missing file fails the run.
  logic [255:0] case_lines [acc_tb_env::CASE_LINES];

  initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    env = new(bus);
    env.trace = $test$plusargs("trace");
    if (test_name == "encode") begin
      file = $fopen("tests/cases/encode_cases.hex", "r");
      if (file != 0) begin
        $fclose(file);
        $readmemh("tests/cases/encode_cases.hex", case_lines);
        for (int i = 0; i < acc_tb_env::CASE_LINES; i++)
          env.case_memory[i] = case_lines[i];
        env.case_file_read = 1'b1;
      end
    end
    env.run(test_name, seed);
  end

endmodule
