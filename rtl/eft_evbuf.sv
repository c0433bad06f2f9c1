// Elastic event buffer in two register-file macros with a skid output.
module eft_evbuf
  import eft_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        accept,

  input  logic        evt_valid,
  output logic        evt_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] evt_data,             // bits 63:57 reserved
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        ev_valid,
  input  logic        ev_ready,
  output logic [56:0] ev_data,

  output logic [8:0]  level,

  input  bist_cmd_t   bist_cmd,
  output logic [1:0]  bist_fail
);

  localparam int DEPTH = 256;
  localparam int SKID = 3;

  // INPUT REGISTER
  // The port word is taken without an enable, so evt_valid reaches only the
  // in_valid flop in the cycle it arrives.
  logic        in_valid;
  logic [56:0] in_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= evt_valid && evt_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= evt_data[56:0];
  end

  // OCCUPANCY AND READY
  // stored counts the words in the macros. evt_ready must not depend on
  // evt_valid, so a word is assumed taken in every cycle that evt_ready is
  // high. A read issued in the same cycle is not counted, to keep the read
  // logic off this path, so the buffer can look one word fuller than it is.
  logic       read_issue;
  logic [8:0] stored;
  logic       stored_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_ready <= 1'b0;
    end else begin
      evt_ready <= accept && ((stored + 9'(in_valid) + 9'(evt_ready)) < 9'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
      stored_any <= 1'b0;
    end else begin
      if (in_valid && !read_issue) begin
        stored <= stored + 9'd1;
        stored_any <= 1'b1;
      end else if (!in_valid && read_issue) begin
        stored <= stored - 9'd1;
        stored_any <= (stored != 9'd1);
      end
    end
  end

  // MACRO POINTERS
  // Entries 0 to 127 are held in macro 0 and entries 128 to 255 in macro 1.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  // READ ISSUE
  // A read is issued only when the skid can hold its word together with the
  // word already on its way, so the macro output never has to wait.
  logic [1:0] skid_count;
  logic       read_pending;
  logic       read_half;
  logic       pop;

  assign read_issue = stored_any && ((skid_count + {1'b0, read_pending}) < 2'(SKID));
  assign pop = ev_valid && ev_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_half <= read_pointer[7];
    end
  end

  // MACROS
  logic [63:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    eft_sram_tp128x64 #(.BIST_LIMIT(128)) u_rf (
      .clk       (clk),
      .test_mode (test_mode),
      .ren       (read_issue && (read_pointer[7] == 1'(m))),
      .raddr     (read_pointer[6:0]),
      .rdata     (read_data[m]),
      .wen       (in_valid && (write_pointer[7] == 1'(m))),
      .waddr     (write_pointer[6:0]),
      .wdata     ({7'd0, in_word}),
      .bist_cmd  (bist_cmd),
      .bist_fail (bist_fail[m])
    );
  end

  // Bits 63:57 of each macro word are written as zero and never read.
  logic [56:0] macro_word;
  assign macro_word = read_half ? read_data[1][56:0] : read_data[0][56:0];

  // SKID OUTPUT
  // The head word always sits in entry 0, so ev_data comes from a flop.
  logic [56:0] skid [SKID];
  logic [1:0]  skid_fill;

  assign skid_fill = skid_count - {1'b0, pop};

  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID; k++) begin
      if (read_pending && (skid_fill == 2'(k))) begin
        skid[k] <= macro_word;
      end else if (pop && (k < SKID - 1)) begin
        skid[k] <= skid[(k + 1) % SKID];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= '0;
      ev_valid <= 1'b0;
    end else begin
      skid_count <= skid_fill + {1'b0, read_pending};
      ev_valid <= (skid_fill != 2'd0) || read_pending;
    end
  end

  assign ev_data = skid[0];

  // STATUS LEVEL
  always_ff @(posedge clk) begin
    if (rst) begin
      level <= '0;
    end else if (in_valid && !pop) begin
      level <= level + 9'd1;
    end else if (!in_valid && pop) begin
      level <= level - 9'd1;
    end
  end

endmodule
