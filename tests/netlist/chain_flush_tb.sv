`timescale 1ns/1ps

module chain_flush_tb;

  localparam int CHAINS = 16;
  localparam int HISTORY = 8192;
  localparam int SNAPSHOTS = 8;             // cycles at which every cell is compared with its place in the order

  // DUT PORTS
  logic         evt_valid = 1'b0;
  logic         evt_ready;
  logic [63:0]  evt_data = '0;
  logic         upd_valid;
  logic         upd_ready = 1'b0;
  logic [127:0] upd_data;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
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
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  kinneret_eft dut (.*);

  always #2.5 tck = ~tck;

  // CHAIN TABLE
  // One line per chain from the chain-order file: chain, cells, inversion from scan_in to scan_out.
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int cells;
    int inversion;
    for (int i = 0; i < CHAINS; i++) length[i] = -1;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL chain table: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL chain table: cannot open %s", path);
    while ($fscanf(file, "%d %d %d", chain, cells, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "FAIL chain table: chain %0d out of range", chain);
      length[chain] = cells;
      inverted[chain] = inversion[0];
      if (cells > longest) longest = cells;
    end
    $fclose(file);
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] <= 0) $fatal(1, "FAIL chain table: chain %0d missing", i);
    end
  endtask

  // CELL COMPARE
  // After the negedge of cycle k the cell at position p holds the bit driven at cycle k - 1 - p,
  // and its flop state is that bit xor the load column. QN gives the state inverted.
  logic history [CHAINS][HISTORY];
  int   cycle = 0;
  int   misplaced [CHAINS];
  int   cells_compared = 0;

  function automatic void check_cell(input int chain, input int position, input bit load, input logic qn,
                                     input string name);
    logic expected;
    expected = history[chain][(cycle - 1 - position) % HISTORY] ^ load;
    cells_compared++;
    if (qn !== ~expected) begin
      if (misplaced[chain] < 3) begin
        $display("chain %0d position %0d (%s): state %b, expected %b at cycle %0d", chain, position, name, ~qn,
                 expected, cycle);
      end
      misplaced[chain]++;
    end
  endfunction

  task automatic check_cells();
`include "chain_cells.svh"
  endtask

  // FLUSH
  logic [31:0] lfsr [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int          total;
  int          failures = 0;
  logic        expected;
  logic        bit_in;

  initial begin
    read_chains();
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 32'h1234_5678 ^ (32'h9E37_79B9 * 32'(i + 1));
      checked[i] = 0;
      mismatches[i] = 0;
      misplaced[i] = 0;
    end

    // Every chain is loaded once and then compared for as many bits as it has cells.
    total = 2 * longest + 1;
    for (cycle = 0; cycle < total; cycle++) begin
      @(negedge tck);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i] && cycle < 2 * length[i]) begin
          expected = history[i][(cycle - length[i]) % HISTORY] ^ inverted[i];
          checked[i]++;
          if (scan_out[i] !== expected) mismatches[i]++;
        end
      end
      if (cycle > longest && cycle <= longest + SNAPSHOTS) check_cells();
      for (int i = 0; i < CHAINS; i++) begin
        bit_in = lfsr[i][0];
        lfsr[i] = (lfsr[i] >> 1) ^ (bit_in ? 32'h8020_0003 : 32'h0);
        history[i][cycle % HISTORY] = bit_in;
        scan_in[i] = bit_in;
      end
    end

    // RESULTS
    for (int i = 0; i < CHAINS; i++) begin
      if (mismatches[i] == 0 && misplaced[i] == 0 && checked[i] == length[i]) begin
        $display("PASS chain_%0d length %0d inversion %0d mismatches 0 of %0d, cells out of order 0", i, length[i],
                 inverted[i], checked[i]);
      end else begin
        failures++;
        $display("FAIL chain_%0d length %0d inversion %0d mismatches %0d of %0d, cells out of order %0d", i, length[i],
                 inverted[i], mismatches[i], checked[i], misplaced[i]);
      end
    end
    $display("chain-flush: %0d cells compared in place over %0d cycles, %0d tck cycles", cells_compared, SNAPSHOTS,
             total);
    $display("chain-flush: %0d passed, %0d failed", CHAINS - failures, failures);
    if (failures != 0) $fatal(1, "chain-flush failed");
    $finish;
  end

endmodule
