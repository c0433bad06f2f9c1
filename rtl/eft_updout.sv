// Eight-word output FIFO of track updates.
module eft_updout (
  input  logic         clk,
  input  logic         rst,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  output logic         word_pop,
  output logic         upd_valid,
  input  logic         upd_ready,
  output logic [127:0] upd_data
);

  // The head word sits in its own register, so the port is driven straight from flops. The other
  // seven words wait in a small ring behind it.
  localparam int RING = 7;

  logic [127:0]    ring [RING];
  logic [RING-1:0] read_select;             // one-hot
  logic [RING-1:0] write_select;            // one-hot
  logic [2:0]      ring_count;
  logic [127:0]    ring_head;

  logic pop;
  logic head_free;
  logic ring_empty;
  logic head_from_ring;
  logic head_from_word;
  logic ring_write;

  assign pop = upd_valid && upd_ready;
  assign head_free = !upd_valid || pop;
  assign ring_empty = (ring_count == '0);
  assign head_from_ring = head_free && !ring_empty;
  assign head_from_word = head_free && ring_empty && word_valid;
  assign ring_write = word_valid && !head_from_word;

  // HEAD REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else if (head_free) begin
      upd_valid <= head_from_ring || head_from_word;
    end
  end

  always_comb begin
    ring_head = '0;
    for (int i = 0; i < RING; i++) begin
      ring_head = ring_head | (ring[i] & {128{read_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (head_from_ring) begin
      upd_data <= ring_head;
    end else if (head_from_word) begin
      upd_data <= word_data;
    end
  end

  // RING
  always_ff @(posedge clk) begin
    for (int i = 0; i < RING; i++) begin
      if (ring_write && write_select[i]) begin
        ring[i] <= word_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= RING'(1);
      write_select <= RING'(1);
      ring_count <= '0;
    end else begin
      if (head_from_ring) begin
        read_select <= {read_select[RING-2:0], read_select[RING-1]};
      end
      if (ring_write) begin
        write_select <= {write_select[RING-2:0], write_select[RING-1]};
      end
      ring_count <= ring_count + 3'(ring_write) - 3'(head_from_ring);
    end
  end

  // Registered so that upd_ready reaches no logic beyond this unit.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_pop <= 1'b0;
    end else begin
      word_pop <= pop;
    end
  end

endmodule
