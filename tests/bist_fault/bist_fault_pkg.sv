// Memory fault selection

package bist_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK0,
    FAULT_STUCK1,
    FAULT_ALIAS
  } fault_kind_t;

  // the one faulty macro, by its MBIST_RESULT index; -1 for none
  int          fault_macro = -1;
  fault_kind_t fault_kind = FAULT_NONE;
  int          fault_address;
  int          fault_bit;

  // memory models found for each index
  int          macro_models [10];

  // Find a macro's index from its instance path
  function automatic int macro_index(input string path);
    string keys [10];
    keys = '{"g_bank[0]", "g_bank[1]", "g_bank[2]", "g_bank[3]",
             "g_automaton[0]", "g_automaton[1]",
             "u_bitmap_even", "u_bitmap_odd", "u_pattern_table", "u_symbol_table"};
    for (int index = 0; index < 10; index++) begin
      for (int start = 0; start + keys[index].len() <= path.len(); start++) begin
        if (path.substr(start, start + keys[index].len() - 1) == keys[index]) return index;
      end
    end
    return -1;
  endfunction

  function automatic string kind_name(input fault_kind_t kind);
    case (kind)
      FAULT_STUCK0: return "stuck-at-0 bit";
      FAULT_STUCK1: return "stuck-at-1 bit";
      FAULT_ALIAS:  return "address alias";
      default:      return "no fault";
    endcase
  endfunction

endpackage
