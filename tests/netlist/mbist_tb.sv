`timescale 1ns/1ps

module mbist_tb;

  localparam int LANES = 2;
  localparam int MACROS = 4 * LANES + 6;
  localparam int POLLS = 40;

  localparam logic [3:0] IR_MBIST_RUN    = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  // DUT PORTS
  logic         evt_valid = 1'b0;
  logic         evt_ready;
  logic [63:0]  evt_data = '0;
  logic         upd_valid;
  logic         upd_ready = 1'b1;
  logic [127:0] upd_data;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         tck = 1'b0;
  logic         trst_n = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kinneret_eft dut (.*);

  // CLOCKS
  initial forever #0.4165 core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #1.6665 hclk = ~hclk;
  end

  initial begin
    #1.07;
    forever #2.5 tck = ~tck;
  end

  // JTAG
  task automatic tap_step(input bit tms_value, input bit tdi_value = 1'b0);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
  endtask

  // From Run-Test/Idle through a shift state back to Run-Test/Idle. tdo is sampled at the rising
  // edge that shifts the next bit in.
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] value,
                           output logic [31:0] captured);
    captured = '0;
    tap_step(1'b1);
    if (instruction) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = value[i];
      @(posedge tck);
      captured[i] = tdo;
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  // MACRO NAMES
  function automatic string macro_name(input int index);
    if (index < 4 * LANES) return $sformatf("g_lane[%0d].g_bank[%0d]", index / 4, index % 4);
    if (index < 4 * LANES + 2) return $sformatf("u_evbuf.g_macro[%0d]", index - 4 * LANES);
    return $sformatf("u_solver.g_record[%0d]", index - 4 * LANES - 2);
  endfunction

  // RUN
  int core_edges = 0;
  int hclk_edges = 0;
  always @(posedge core_clk) core_edges++;
  always @(posedge hclk) hclk_edges++;

  int          expected_bit = -1;
  logic [31:0] captured;
  logic        done;
  logic [MACROS-1:0] fails;
  logic [MACROS-1:0] expected;
  int          failures = 0;
  int          polls = 0;
  int          start_edge;

  initial begin
    void'($value$plusargs("mbist_fail_bit=%d", expected_bit));
    expected = (expected_bit >= 0) ? (MACROS'(1) << expected_bit) : '0;

    // Every domain in reset for longer than its minimum
    wait (core_edges >= 8 && hclk_edges >= 4);
    #1.3 trst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;
    #0.6 core_rst_n = 1'b1;
    repeat (40) @(posedge hclk);

    // Request and poll
    tap_step(1'b0);
    tap_shift(1'b1, 4, {28'd0, IR_MBIST_RUN}, captured);
    tap_shift(1'b0, 1, 32'd1, captured);
    start_edge = core_edges;
    done = 1'b0;
    while (done !== 1'b1 && polls < POLLS) begin
      tap_shift(1'b1, 4, {28'd0, IR_MBIST_STATUS}, captured);
      tap_shift(1'b0, MACROS + 1, 32'd0, captured);
      done = captured[0];
      fails = captured[MACROS:1];
      polls++;
    end

    // RESULTS
    if (done !== 1'b1) begin
      failures++;
      $display("FAIL done %b after %0d status reads", done, polls);
    end else begin
      $display("PASS done after %0d status reads, %0d core cycles from the request", polls, core_edges - start_edge);
    end
    for (int m = 0; m < MACROS; m++) begin
      if (fails[m] === expected[m]) begin
        $display("PASS macro_%0d %s fail %b expected %b", m, macro_name(m), fails[m], expected[m]);
      end else begin
        failures++;
        $display("FAIL macro_%0d %s fail %b expected %b", m, macro_name(m), fails[m], expected[m]);
      end
    end
    $display("mbist-netlist: %0d passed, %0d failed", MACROS + 1 - failures, failures);
    if (failures != 0) $fatal(1, "mbist-netlist failed");
    $finish;
  end

endmodule
