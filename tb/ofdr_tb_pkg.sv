`timescale 1ns / 1ps

// Case file reading and expected constants for the ofdr testbenches
package ofdr_tb_pkg;

  // Expected ID[15:8]. It is typed here and not taken from the RTL package,
  // so that a wrong revision in the RTL fails every ID check.
  localparam logic [7:0] EXPECTED_REVISION = 8'd1;

  typedef string word_list_t [$];

  // Split a line at blanks. Verilator's $sscanf gives -1 for a line with
  // fewer fields than its format, so every field is read on its own. Blanks
  // are compared by their codes, because the four-state simulator takes the
  // escape "\r" for the letter r.
  function automatic word_list_t split_words(input string line);
    word_list_t words;
    string      current;
    byte        character;
    current = "";
    for (int i = 0; i < line.len(); i++) begin
      character = line.getc(i);
      if (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13) begin
        if (current.len() > 0) begin
          words.push_back(current);
        end
        current = "";
      end else begin
        current = {current, string'(character)};
      end
    end
    if (current.len() > 0) begin
      words.push_back(current);
    end
    return words;
  endfunction

  function automatic bit is_decimal(input string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") begin
        if (!(i == 0 && text.getc(i) == "-" && text.len() > 1)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_hex(input string text);
    byte character;
    if (text.len() == 0 || text.len() > 16) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f")
            || (character >= "A" && character <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [63:0] hex_value(input string text);
    logic [63:0] value;
    value = '0;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

endpackage
