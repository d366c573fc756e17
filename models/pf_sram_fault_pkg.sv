// ----------------------------------------------------------------------
// pf_sram_fault_pkg.sv    Bit-error injection into the SRAM models
// ----------------------------------------------------------------------

package pf_sram_fault_pkg;

  typedef struct {
    string        key;
    int           word;
    logic [127:0] mask;
    logic [127:0] value;
  } fault_t;

  // Requests posted by the testbench
  fault_t      flip_list[$];
  fault_t      stick_list[$];
  int unsigned stick_version;

  function automatic string normalize(string text);
    string result;
    byte   character;
    result = "";
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if ((character >= "a" && character <= "z") ||
          (character >= "A" && character <= "Z") ||
          (character >= "0" && character <= "9") ||
          character == "_") begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  function automatic bit path_has_key(string path, string key);
    int path_length;
    int key_length;
    path_length = path.len();
    key_length = key.len();
    if (key_length == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + key_length <= path_length; start++) begin
      if (path.substr(start, start + key_length - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A flip is applied once, at the first clock edge of each matching model
  // after the call.
  function automatic void flip(string key, int word, logic [127:0] mask);
    fault_t fault;
    fault.key = normalize(key);
    fault.word = word;
    fault.mask = mask;
    fault.value = '0;
    flip_list.push_back(fault);
  endfunction

  function automatic void stick(string key, int word, logic [127:0] mask, logic [127:0] value);
    fault_t fault;
    fault.key = normalize(key);
    fault.word = word;
    fault.mask = mask;
    fault.value = value;
    stick_list.push_back(fault);
    stick_version++;
  endfunction

  function automatic void unstick(string key);
    string normalized;
    normalized = normalize(key);
    for (int i = stick_list.size() - 1; i >= 0; i--) begin
      if (stick_list[i].key == normalized) begin
        stick_list.delete(i);
      end
    end
    stick_version++;
  endfunction

endpackage
