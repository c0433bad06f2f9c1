// Behavioural model of the 128x64 two-port register file macro, with a stuck-at fault for BIST tests.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  localparam FAULT_ADDR = 7'd100;

  reg [63:0] mem [0:127];
  reg        fault;
  reg        stuck_value;

  // FAULT SELECTION
  // +mbist_fault=NAME picks the instance whose path ends in NAME, compared on letters and
  // digits only, so RTL and flattened netlist names select the same macro.
  // The cell reads 0, or 1 with +mbist_stuck=1.
  reg [8*512-1:0] name_text;
  reg [8*512-1:0] path_text;
  reg [8*512-1:0] name_key;
  reg [8*512-1:0] path_key;
  integer         name_length;
  integer         path_length;
  integer         stuck_arg;
  integer         i;
  reg [7:0]       c;

  initial begin
    fault = 1'b0;
    stuck_arg = 0;
    if ($value$plusargs("mbist_stuck=%d", stuck_arg) && stuck_arg != 0 && stuck_arg != 1) begin
      $fatal(1, "fakeregfile_128x64: +mbist_stuck=%0d, expected 0 or 1", stuck_arg);
    end
    stuck_value = stuck_arg[0];
    name_text = 0;
    if ($value$plusargs("mbist_fault=%s", name_text)) begin
      $sformat(path_text, "%m");
      name_key = 0;
      path_key = 0;
      name_length = 0;
      path_length = 0;
      for (i = 0; i < 512; i = i + 1) begin
        c = name_text[8*i +: 8];
        if (c >= "A" && c <= "Z") c = c + 8'd32;
        if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9")) begin
          name_key[8*name_length +: 8] = c;
          name_length = name_length + 1;
        end
        c = path_text[8*i +: 8];
        if (c >= "A" && c <= "Z") c = c + 8'd32;
        if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9")) begin
          path_key[8*path_length +: 8] = c;
          path_length = path_length + 1;
        end
      end
      if (name_length > 0 && name_length <= path_length) begin
        fault = 1'b1;
        for (i = 0; i < name_length; i = i + 1) begin
          if (name_key[8*i +: 8] != path_key[8*i +: 8]) fault = 1'b0;
        end
      end
      if (fault) $display("fakeregfile_128x64: stuck-at-%0d on bit 0 at address %0d in %m", stuck_value, FAULT_ADDR);
    end
  end

  // READ PORT
  // A read and a write of one address at the same edge return the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (fault && raddr_in == FAULT_ADDR) rdata_out[0] <= stuck_value;
    end
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
