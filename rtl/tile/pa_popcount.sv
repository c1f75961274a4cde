// ============================================================================
// pa_popcount.sv : two-stage full-adder tree counting 64 result bits
// ============================================================================

module pa_popcount (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] results,
  input  logic        add_in,
  input  logic        shift_in,
  input  logic        subtract_in,
  input  logic        end_in,
  output logic [6:0]  count,
  output logic        add_out,
  output logic        shift_out,
  output logic        subtract_out,
  output logic        end_out
);

  localparam int INPUTS = 64;
  localparam int WIDTH  = 7;

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------

  // Layer 0 holds the inputs in column 0. Each layer puts every three bits of
  // a column into a full adder, so column c of the next layer holds the sums
  // of column c, the bits of column c left over, then the carries of column
  // c - 1, in that order.
  function automatic int height(int layer, int column);
    int heights [WIDTH];
    int next [WIDTH];
    if (column >= WIDTH)
      return 0;
    for (int place = 0; place < WIDTH; place++)
      heights[place] = (place == 0) ? INPUTS : 0;
    for (int step = 0; step < layer; step++) begin
      for (int place = 0; place < WIDTH; place++) begin
        next[place] = heights[place] / 3 + heights[place] % 3;
        if (place > 0)
          next[place] = next[place] + heights[place - 1] / 3;
      end
      for (int place = 0; place < WIDTH; place++)
        heights[place] = next[place];
    end
    return heights[column];
  endfunction

  function automatic int adders(int layer, int column);
    return height(layer, column) / 3;
  endfunction

  function automatic int offset(int layer, int column);
    int total;
    total = 0;
    for (int place = 0; place < column; place++)
      total = total + height(layer, place);
    return total;
  endfunction

  // first layer with at most two bits in every column
  function automatic int final_layer();
    int layer;
    int tallest;
    layer = 0;
    tallest = INPUTS;
    while (tallest > 2) begin
      layer = layer + 1;
      tallest = 0;
      for (int place = 0; place < WIDTH; place++)
        if (height(layer, place) > tallest)
          tallest = height(layer, place);
    end
    return layer;
  endfunction

  localparam int LAYERS = final_layer();
  localparam int CUT    = (LAYERS + 1) / 2;

  // ---------------------------------------------------------------------------
  // Stage clocks and controls
  // ---------------------------------------------------------------------------

  logic cut_clock;
  logic count_clock;
  logic cut_add;
  logic cut_shift;
  logic cut_subtract;
  logic cut_end;

  cell_clock_gate cut_gate (
    .clock       (core_clk),
    .enable      (add_in),
    .scan_en     (scan_en),
    .gated_clock (cut_clock)
  );

  cell_clock_gate count_gate (
    .clock       (core_clk),
    .enable      (cut_add),
    .scan_en     (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      cut_add      <= 1'b0;
      cut_shift    <= 1'b0;
      cut_subtract <= 1'b0;
      cut_end      <= 1'b0;
      add_out      <= 1'b0;
      shift_out    <= 1'b0;
      subtract_out <= 1'b0;
      end_out      <= 1'b0;
    end else begin
      cut_add      <= add_in;
      cut_shift    <= shift_in;
      cut_subtract <= subtract_in;
      cut_end      <= end_in;
      add_out      <= cut_add;
      shift_out    <= cut_shift;
      subtract_out <= cut_subtract;
      end_out      <= cut_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Compressor layers
  // ---------------------------------------------------------------------------

  for (genvar layer = 0; layer <= LAYERS; layer++) begin : tree
    logic [offset(layer, WIDTH)-1:0] bits;

    if (layer == 0) begin : source
      assign bits = results;
    end else begin : compress
      logic [offset(layer, WIDTH)-1:0] compressed;

      for (genvar column = 0; column < WIDTH; column++) begin : columns
        localparam int FROM     = offset(layer - 1, column);
        localparam int TO       = offset(layer, column);
        localparam int ADDERS   = adders(layer - 1, column);
        localparam int LEFT     = height(layer - 1, column) % 3;
        localparam int NEXT_TO  = offset(layer, column + 1);
        localparam int NEXT_OWN = adders(layer - 1, column + 1) + height(layer - 1, column + 1) % 3;
        localparam int CARRY_TO = NEXT_TO + NEXT_OWN;

        for (genvar index = 0; index < ADDERS; index++) begin : full_adders
          pa_full_adder adder (
            .a         (tree[layer - 1].bits[FROM + 3 * index]),
            .b         (tree[layer - 1].bits[FROM + 3 * index + 1]),
            .carry_in  (tree[layer - 1].bits[FROM + 3 * index + 2]),
            .sum       (compressed[TO + index]),
            .carry_out (compressed[CARRY_TO + index])
          );
        end

        for (genvar index = 0; index < LEFT; index++) begin : left
          assign compressed[TO + ADDERS + index] = tree[layer - 1].bits[FROM + 3 * ADDERS + index];
        end
      end

      // register cut in the middle of the tree
      if (layer == CUT) begin : cut
        always_ff @(posedge cut_clock) begin
          bits <= compressed;
        end
      end else begin : through
        assign bits = compressed;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-propagate adder
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] first_row;
  logic [WIDTH-1:0] second_row;

  for (genvar column = 0; column < WIDTH; column++) begin : rows
    localparam int AT     = offset(LAYERS, column);
    localparam int HEIGHT = height(LAYERS, column);

    if (HEIGHT > 0) begin : first
      assign first_row[column] = tree[LAYERS].bits[AT];
    end else begin : first_empty
      assign first_row[column] = 1'b0;
    end

    if (HEIGHT > 1) begin : second
      assign second_row[column] = tree[LAYERS].bits[AT + 1];
    end else begin : second_empty
      assign second_row[column] = 1'b0;
    end
  end

  always_ff @(posedge count_clock) begin
    count <= first_row + second_row;
  end

endmodule
