// ----------------------------------------------------------------------------
// fcu_top_scoreboard.sv  neighbour tables and their copies of ours
// ----------------------------------------------------------------------------
package fcu_top_scoreboard_pkg;

  import fcu_model_pkg::*;
  import fcu_top_model_pkg::*;

  localparam int LANES = 32;

  // ==========================================================================
  // Top-level scoreboard
  // ==========================================================================
  // Each neighbour unit keeps its own table and a copy of ours, built from
  // what it receives on tx_data. The top model holds the reach banks as the
  // neighbours' tables, so once the links have settled its merge is what
  // every neighbour's copy must show.
  class fcu_top_scoreboard;
    fcu_top_model model;
    logic [31:0]  neighbour_table [LINKS][BLOCKS];
    logic [31:0]  neighbour_view  [LINKS][BLOCKS];

    function new();
      model = new();
      foreach (neighbour_table[link, block]) begin
        neighbour_table[link][block] = 32'd0;
        neighbour_view[link][block] = 32'd0;
      end
    endfunction

    function void set_neighbour(int link, int block, logic [31:0] state);
      neighbour_table[link][block] = state;
      model.update(link, {7'(block), state});
    endfunction

    function bit flag(int block, int group);
      return model.flag_of(11'(16 * block + group));
    endfunction

    // Counts wrong blocks in the copies held by the given links and describes
    // the first few in report.
    function int view_mismatches(logic [LINKS-1:0] links, output string report);
      int          count;
      logic [31:0] result;
      count = 0;
      report = "";
      for (int block = 0; block < BLOCKS; block++) begin
        result = model.merge(block);
        for (int link = 0; link < LINKS; link++) begin
          if (!links[link] || neighbour_view[link][block] === result)
            continue;
          if (count < 4)
            report = {report, $sformatf("\n    link %0d neighbour holds block %0d as %08h, expected %08h",
                                        link, block, neighbour_view[link][block], result)};
          count++;
        end
      end
      return count;
    endfunction

    // Merge-state word once the tables have settled, when the result and
    // its sent copy both equal the merge of the current tables
    function logic [63:0] settled_merge_word(int block);
      logic [31:0] result;
      logic [63:0] word;
      result = model.merge(block);
      for (int group = 0; group < GROUPS; group++)
        word[4*group +: 4] = {result[2*group +: 2], result[2*group +: 2]};
      return word;
    endfunction

    // Good CRC on a type that is neither update nor re-send request, which
    // the receiver counts as a CRC error
    static function logic [63:0] bad_type(logic [63:0] message);
      logic [63:0] bad;
      bad = seal({8'h03, message[55:49], 1'b0, message[47:16]});
      if (bad[31:0] == ALIGN_WORD)
        bad = seal({8'h03, message[55:49], 1'b1, message[47:16]});
      return bad;
    endfunction
  endclass

endpackage
