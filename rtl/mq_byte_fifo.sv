// ============================================================================
// mq_byte_fifo.sv  Coded byte FIFO, two writes and one read
// ============================================================================

module mq_byte_fifo (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic [1:0] write_count,
  input  logic [8:0] write_first,
  input  logic [8:0] write_second,
  input  logic       read,
  output logic       read_valid,
  output logic [8:0] read_word,
  output logic [4:0] level
);

  localparam int DEPTH = 16;

  logic [8:0] entry [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_second;
  logic [3:0] read_pointer;
  logic [4:0] level_next;

  assign write_pointer_second = write_pointer + 4'd1;
  assign level_next = level + {3'd0, write_count} - {4'd0, read};

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write_count != 2'd0 && write_pointer == 4'(slot)) begin
        entry[slot] <= write_first;
      end else if (write_count == 2'd2 && write_pointer_second == 4'(slot)) begin
        entry[slot] <= write_second;
      end
    end
  end

  assign read_word = entry[read_pointer];

  // --------------------------------------------------------------------------
  // Pointers and level
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      level <= 5'd0;
      read_valid <= 1'b0;
    end else if (clear) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      level <= 5'd0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write_count};
      read_pointer <= read_pointer + {3'd0, read};
      level <= level_next;
      read_valid <= level_next != 5'd0;
    end
  end

endmodule
