// Behavioural model of the 64x256 single-port SRAM macro, with a stuck-at fault for BIST tests.
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  localparam FAULT_ADDR = 6'd40;

  reg [255:0] mem [0:63];
  reg         fault;
  reg         stuck_value;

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
      $fatal(1, "fakeram7_64x256: +mbist_stuck=%0d, expected 0 or 1", stuck_arg);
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
      if (fault) $display("fakeram7_64x256: stuck-at-%0d on bit 0 at address %0d in %m", stuck_value, FAULT_ADDR);
    end
  end

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
        if (fault && addr_in == FAULT_ADDR) rd_out[0] <= stuck_value;
      end
    end
  end

endmodule
