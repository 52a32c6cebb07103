// ----------------------------------------------------------------------------
// reset_checks.svh  Offender lists and verdict of the reset benches
// ----------------------------------------------------------------------------

// An X or Z anywhere in the vector makes its reduction X.
`define RESET_KNOWN(sig) if ((^(sig)) === 1'bx) note_unknown(`"sig`");
`define RESET_LOW(sig)   if ((sig) !== 1'b0) note_not_low(`"sig`", (sig));

  string unknown_outputs [$];
  string high_readies    [$];
  int    cycles_checked  = 0;

  function automatic void note_unknown(string name);
    foreach (unknown_outputs[i])
      if (unknown_outputs[i] == name)
        return;
    unknown_outputs.push_back(name);
    $display("unknown    %-16s at %0.3f ns", name, $realtime / 1000.0);
  endfunction

  function automatic void note_not_low(string name, logic value);
    foreach (high_readies[i])
      if (high_readies[i] == name)
        return;
    high_readies.push_back(name);
    $display("in reset   %-16s = %b at %0.3f ns", name, value, $realtime / 1000.0);
  endfunction

  task automatic report_verdict();
    string text;

    if (cycles_checked == 0)
      text = " no cycle checked";
    if (unknown_outputs.size() != 0) begin
      text = {text, " unknown after reset"};
      foreach (unknown_outputs[i])
        text = {text, " ", unknown_outputs[i]};
    end
    if (high_readies.size() != 0) begin
      if (text != "")
        text = {text, ","};
      text = {text, " not 0 in reset"};
      foreach (high_readies[i])
        text = {text, " ", high_readies[i]};
    end

    if (text == "")
      $display("RESULT PASS %0d core cycles checked", cycles_checked);
    else
      $display("RESULT FAIL%s", text);
  endtask
