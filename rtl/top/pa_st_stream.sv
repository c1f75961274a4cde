// ============================================================================
// pa_st_stream.sv : store FIFO, sum and row beat packing
// ============================================================================

module pa_st_stream (
  input  logic            core_clk,
  input  logic            core_rst,
  input  logic            scan_en,

  // Issue register
  input  logic            ir_red_end,
  input  logic            ir_store_stream,
  input  logic [2:0]      ir_fifo_index,

  // Port R rows of the tiles, valid after edge 4
  input  logic [7:0][63:0] row_data,

  // Final adder
  output logic            sum_capture,
  input  logic [26:0]     final_sum,

  // Store stream
  output logic            st_valid,
  output logic [127:0]    st_data,
  input  logic            st_ready,

  // Status
  output logic            fifo_pop,
  output logic [15:0]     sum_count
);

  logic [9:0]          sum_pipe;
  logic [9:0][2:0]     sum_index;
  logic [3:0]          row_pipe;
  logic [3:0][2:0]     row_index;

  logic                sum_write;
  logic [127:0]        sum_beat;
  logic [3:0][127:0]   row_beat;
  logic [7:0]          row_hit;
  logic [7:0]          sum_hit;
  logic [7:0]          entry_valid;
  logic [127:0]        entry [8];
  logic [2:0]          read_index;
  logic [3:0][2:0]     read_copy;

  // ==========================================================================
  // Beat pipelines
  // ==========================================================================

  // Each beat goes to the FIFO index reserved at issue. Row beats are written
  // at edge 5 and sum beats at edge 11, so a later word's rows can land ahead
  // of an earlier word's sum without passing it at the head.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sum_pipe <= 10'd0;
      row_pipe <= 4'd0;
    end else begin
      sum_pipe <= {sum_pipe[8:0], ir_red_end};
      row_pipe <= {row_pipe[2:0], ir_store_stream};
    end
  end

  always_ff @(posedge core_clk) begin
    sum_index <= {sum_index[8:0], ir_fifo_index};
    row_index <= {row_index[2:0], ir_fifo_index + {2'd0, ir_red_end}};
  end

  // Tile snapshots load at edge 7 and are captured at edge 8.
  assign sum_capture = sum_pipe[6];
  assign sum_write   = sum_pipe[9];
  assign sum_beat    = {{101{final_sum[26]}}, final_sum};

  // ==========================================================================
  // FIFO entries
  // ==========================================================================

  // Row beat q lands in entry row_index + q, so entries e and e + 4 share one
  // rotation of the four beats.
  for (genvar slot = 0; slot < 4; slot++) begin : rotation
    logic [1:0] beat;

    assign beat           = 2'(slot) - row_index[3][1:0];
    assign row_beat[slot] = {row_data[{beat, 1'b1}], row_data[{beat, 1'b0}]};
  end

  for (genvar index = 0; index < 8; index++) begin : entries
    logic         entry_clock;
    logic [127:0] stored;

    assign row_hit[index] = row_pipe[3] & (3'(index) - row_index[3] < 3'd4);
    assign sum_hit[index] = sum_write & (sum_index[9] == 3'(index));

    cell_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (row_hit[index] | sum_hit[index]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= sum_hit[index] ? sum_beat : row_beat[index % 4];
    end

    assign entry[index] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      entry_valid <= 8'd0;
    end else begin
      for (int index = 0; index < 8; index++) begin
        if (row_hit[index] | sum_hit[index]) begin
          entry_valid[index] <= 1'b1;
        end else if (fifo_pop & (read_index == index[2:0])) begin
          entry_valid[index] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Store stream
  // ==========================================================================

  assign st_valid = ~core_rst & entry_valid[read_index];
  assign fifo_pop = st_valid & st_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_index <= 3'd0;
    end else if (fifo_pop) begin
      read_index <= read_index + 3'd1;
    end
  end

  // Each quarter of st_data takes its select from a copy of the read index,
  // since one index register drove all 128 bits of the output multiplexer
  // through buffers of fanout 40 and missed the output budget by 18.9 ps.
  // The copies count with read_index and always equal it.
  for (genvar quarter = 0; quarter < 4; quarter++) begin : read_quarter
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        read_copy[quarter] <= 3'd0;
      end else if (fifo_pop) begin
        read_copy[quarter] <= read_copy[quarter] + 3'd1;
      end
    end

    assign st_data[quarter * 32 +: 32] = entry[read_copy[quarter]][quarter * 32 +: 32];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sum_count <= 16'd0;
    end else if (sum_write) begin
      sum_count <= sum_count + 16'd1;
    end
  end

endmodule
