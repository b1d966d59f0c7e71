package itx_fault_pkg;

  // planted stuck-at fault, set by a testbench, with macro -1 for none
  int fault_macro = -1;
  int fault_bit = 0;
  bit fault_value = 1'b0;

  function automatic int find(string text, string pattern);
    for (int start = 0; start + pattern.len() <= text.len(); start++) begin
      if (text.substr(start, start + pattern.len() - 1) == pattern) begin
        return start;
      end
    end
    return -1;
  endfunction

  // macro index in the MBIST_FAIL order, from the instance path of the model
  function automatic int macro_index(string path);
    int group_base;
    int bank_position;
    int bank;
    group_base = -1;
    if (find(path, "coef_buffer") >= 0) begin
      group_base = 0;
    end else if (find(path, "transpose_buffer") >= 0) begin
      group_base = 4;
    end else if (find(path, "reorder_buffer") >= 0) begin
      group_base = 12;
    end
    bank_position = find(path, "u_bank");
    if (group_base < 0 || bank_position < 0 || bank_position + 6 >= path.len()) begin
      return -1;
    end
    bank = int'(path.getc(bank_position + 6)) - 48;
    if (bank < 0 || bank > 7) begin
      return -1;
    end
    return group_base + bank;
  endfunction

  function automatic logic [63:0] apply(int index, logic [63:0] word);
    logic [63:0] faulty;
    faulty = word;
    if (index >= 0 && index == fault_macro && fault_bit >= 0 && fault_bit < 64) begin
      faulty[fault_bit] = fault_value;
    end
    return faulty;
  endfunction

endpackage
