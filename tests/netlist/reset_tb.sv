`timescale 1ns/1ps

module reset_tb;

  localparam int CHECK_CYCLES = 2000;       // core cycles watched after the last reset ends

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
  logic         trst_n = 1'b1;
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

  // CONTROL OUTPUTS
  // Handshakes, the AHB response and the TAP's output enable must be known whenever their logic
  // is out of reset. upd_data, hrdata, tdo and scan_out are data, qualified by these.
  localparam int CONTROLS = 5;
  string  control_name [CONTROLS] = '{"evt_ready", "upd_valid", "hreadyout", "hresp", "tdo_en"};
  logic   control_value [CONTROLS];
  bit     watching = 1'b0;
  int     unknown_count [CONTROLS];
  real    first_unknown [CONTROLS];

  always_comb begin
    control_value[0] = evt_ready;
    control_value[1] = upd_valid;
    control_value[2] = hreadyout;
    control_value[3] = hresp;
    control_value[4] = tdo_en;
  end

  task automatic sample();
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control_value[i])) begin
        if (unknown_count[i] == 0) first_unknown[i] = $realtime;
        unknown_count[i]++;
      end
    end
  endtask

  always @(negedge core_clk) if (watching) sample();

  // The block must also come out of reset, or every output would stay known for nothing.
  real ready_time = -1.0;

  always @(posedge core_clk) if (watching && evt_ready === 1'b1 && ready_time < 0.0) ready_time = $realtime;
  always @(control_value[0] or control_value[1] or control_value[2] or control_value[3] or control_value[4]) begin
    if (watching) sample();
  end

  // RESETS
  // Every reset at the shortest length the specification allows, all at once from an unknown
  // start: core_rst_n for 4 core_clk and 4 hclk rising edges, hresetn for 4 core_clk edges and
  // one hclk edge, trst_n for a short pulse between tck edges.
  int  core_edges = 0;
  int  hclk_edges = 0;
  real release_time;

  initial begin
    for (int i = 0; i < CONTROLS; i++) unknown_count[i] = 0;

    #3.3;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    fork
      forever @(posedge core_clk) core_edges++;
      forever @(posedge hclk) hclk_edges++;
    join_none
    #1.0 trst_n = 1'b1;
    wait (core_edges >= 4 && hclk_edges >= 4);
    #0.1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    release_time = $realtime;
    watching = 1'b1;
    sample();

    repeat (CHECK_CYCLES) @(posedge core_clk);

    // RESULTS
    begin
      int failures;
      failures = 0;
      for (int i = 0; i < CONTROLS; i++) begin
        if (unknown_count[i] == 0) begin
          $display("PASS %s known for %0d core cycles after reset", control_name[i], CHECK_CYCLES);
        end else begin
          failures++;
          $display("FAIL %s unknown %0d times, first %0.3f ns after reset", control_name[i], unknown_count[i],
                   first_unknown[i] - release_time);
        end
      end
      if (ready_time >= 0.0) begin
        $display("PASS evt_ready rises %0.3f ns after reset", ready_time - release_time);
      end else begin
        failures++;
        $display("FAIL evt_ready never rises in %0d core cycles after reset", CHECK_CYCLES);
      end
      $display("reset-four-state: %0d passed, %0d failed", CONTROLS + 1 - failures, failures);
      if (failures != 0) $fatal(1, "reset-four-state failed");
    end
    $finish;
  end

endmodule
