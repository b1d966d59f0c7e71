module txfm_compressor #(
  parameter int TERMS = 3,
  parameter int WIDTH = 8
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // vectors left after a number of full-adder levels
  function automatic int vectors_after(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count = TERMS;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  if (LEVELS == 0) begin : g_direct
    assign sum = terms[0];
    if (TERMS > 1) begin : g_pair
      assign carry = terms[TERMS-1];
    end else begin : g_single
      assign carry = '0;
    end
  end else begin : g_tree
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = vectors_after(level);
      localparam int GROUPS = COUNT / 3;

      logic [TERMS-1:0][WIDTH-1:0] current;
      logic [TERMS-1:0][WIDTH-1:0] reduced;

      if (level == 0) begin : g_first
        assign current = terms;
      end else begin : g_later
        assign current = g_level[level-1].reduced;
      end

      // carry-save adders on groups of three, the rest passed on
      always_comb begin
        reduced = '0;
        for (int g = 0; g < GROUPS; g++) begin
          reduced[2*g] = current[3*g] ^ current[3*g+1] ^ current[3*g+2];
          reduced[2*g+1] = ((current[3*g] & current[3*g+1]) | (current[3*g] & current[3*g+2])
                            | (current[3*g+1] & current[3*g+2])) << 1;
        end
        for (int rest = 0; rest < COUNT % 3; rest++) begin
          reduced[2*GROUPS+rest] = current[3*GROUPS+rest];
        end
      end
    end

    assign sum = g_level[LEVELS-1].reduced[0];
    assign carry = g_level[LEVELS-1].reduced[1];
  end

endmodule
