`timescale 1ns/1ps

// the ID that the check benches expect, with the revision byte given as
// +revision=0xNN
package rmx_revision_pkg;

  localparam bit [23:0] IDENTITY = 24'h524D58;

  string revision_text = "0x02";

  // -1 when the plusarg is not a byte of that form
  function automatic int revision();
    int value = 0;
    void'($value$plusargs("revision=%s", revision_text));
    if (revision_text.len() != 4 || revision_text.substr(0, 1) != "0x")
      return -1;
    for (int i = 2; i < 4; i++) begin
      if (revision_text[i] >= "0" && revision_text[i] <= "9")
        value = 16 * value + revision_text[i] - "0";
      else if (revision_text[i] >= "a" && revision_text[i] <= "f")
        value = 16 * value + revision_text[i] - "a" + 10;
      else if (revision_text[i] >= "A" && revision_text[i] <= "F")
        value = 16 * value + revision_text[i] - "A" + 10;
      else
        return -1;
    end
    return value;
  endfunction

  // unknown when the plusarg is not a byte, so that no read matches it
  function automatic logic [31:0] expected_id();
    int value = revision();
    return value < 0 ? 'x : {IDENTITY, 8'(value)};
  endfunction

  // what a result line adds: nothing when the plusarg, or the ID read, is right
  function automatic string revision_problem();
    return revision() < 0 ? $sformatf(", +revision=%s is no byte of the form 0xNN", revision_text) : "";
  endfunction

  function automatic string id_problem(logic [31:0] id_word);
    if (revision() < 0)
      return revision_problem();
    if (id_word !== expected_id())
      return $sformatf(", expected 0x%08h", expected_id());
    return "";
  endfunction

endpackage
