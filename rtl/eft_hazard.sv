// In-flight row compare, pixel forwarding and issue holds of one lane.
module eft_hazard (
  input  logic        clk,
  input  logic        rst,

  // NEW JOB, READ CYCLE
  input  logic        new_job,
  input  logic [3:0]  new_track,
  input  logic [3:0]  new_u,
  input  logic [3:0]  new_v,
  input  logic [2:0]  new_flags,            // row valid of v+1, v, v-1 (0 outside the patch)

  // JOB IN FLIGHT, ISSUED TWO CYCLES EARLIER
  input  logic        old_job,
  input  logic [3:0]  old_track,
  input  logic [3:0]  old_u,
  input  logic [3:0]  old_v,
  input  logic [15:0] old_ts,
  input  logic        old_base,             // row valid of the bank words it read
  input  logic        old_set_valid,        // row valid after its write-back and later sweeps

  // FORWARDING, REGISTERED FOR THE DATA CYCLE
  output logic [15:0] fwd_ts,
  output logic [3:0]  fwd_neighbour,        // left, right, down, up take fwd_ts
  output logic [3:0]  neighbour_valid,
  output logic        fwd_write,            // write register takes fwd_ts at fwd_col
  output logic [3:0]  fwd_col,
  output logic [15:0] pixel_valid,          // row v before the scrub
  output logic        base,

  // HOLDS
  input  logic        busy,                 // any job or close in the pipeline
  input  logic [6:0]  close_flight,         // closes in the lane pipeline, one bit per stage
  input  logic [1:0]  handoff_used,
  output logic        clear_go,
  output logic        close_go,
  output logic        close_held            // close hold seen since reset
);

  // ROW COMPARE
  logic same_track;
  logic same_mid;
  logic same_down;
  logic same_up;

  assign same_track = new_job && old_job && (old_track == new_track);
  assign same_mid = same_track && (old_v == new_v);
  assign same_down = same_track && (new_v != 4'd0) && (old_v == new_v - 4'd1);
  assign same_up = same_track && (new_v != 4'd15) && (old_v == new_v + 4'd1);

  // The bank still holds the older job's input row, so its other pixels are valid only if
  // they were valid for that job and no sweep has since dropped the row.
  logic row_mid;
  logic row_down;
  logic row_up;

  assign row_mid = same_mid ? (old_base && old_set_valid) : new_flags[1];
  assign row_down = same_down ? (old_base && old_set_valid) : new_flags[0];
  assign row_up = same_up ? (old_base && old_set_valid) : new_flags[2];

  // PIXEL COMPARE
  logic hit_left;
  logic hit_right;
  logic hit_down;
  logic hit_up;

  assign hit_left = same_mid && (new_u != 4'd0) && (old_u == new_u - 4'd1);
  assign hit_right = same_mid && (new_u != 4'd15) && (old_u == new_u + 4'd1);
  assign hit_down = same_down && (old_u == new_u);
  assign hit_up = same_up && (old_u == new_u);

  logic [15:0] row_pixels;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      if (c == int'(new_u)) begin
        row_pixels[c] = 1'b1;
      end else if (same_mid && c == int'(old_u)) begin
        row_pixels[c] = old_set_valid;
      end else begin
        row_pixels[c] = row_mid;
      end
    end
  end

  // FORWARDING REGISTERS
  always_ff @(posedge clk) begin
    fwd_ts <= old_ts;
    fwd_neighbour <= {hit_up, hit_down, hit_right, hit_left};
    neighbour_valid[0] <= (new_u != 4'd0) && (hit_left ? old_set_valid : row_mid);
    neighbour_valid[1] <= (new_u != 4'd15) && (hit_right ? old_set_valid : row_mid);
    neighbour_valid[2] <= (new_v != 4'd0) && (hit_down ? old_set_valid : row_down);
    neighbour_valid[3] <= (new_v != 4'd15) && (hit_up ? old_set_valid : row_up);
    fwd_write <= same_mid && (old_u != new_u);
    fwd_col <= old_u;
    pixel_valid <= row_pixels;
    base <= same_mid ? old_set_valid : new_flags[1];
  end

  // HOLDS
  // A clear waits for an empty pipeline because it rewrites row flags and sums that jobs
  // in flight still update. A close goes only while the closes in flight and the batches
  // waiting for the solver leave one of the two hand-off registers free for it.
  logic flight_one;
  logic flight_two;

  always_comb begin
    flight_two = 1'b0;
    for (int i = 0; i < 7; i++) begin
      for (int j = i + 1; j < 7; j++) begin
        flight_two = flight_two || (close_flight[i] && close_flight[j]);
      end
    end
  end

  assign flight_one = close_flight != 7'd0;
  assign clear_go = !busy;
  assign close_go = !flight_two
                    && !(flight_one && (handoff_used != 2'b00))
                    && (handoff_used != 2'b11);

  // CLOSE HOLD STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      close_held <= 1'b0;
    end else if (!close_go) begin
      close_held <= 1'b1;
    end
  end

endmodule
