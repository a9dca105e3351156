// Partition sizes and section layout
package beam_partition_pkg;

  localparam int BEAMS = 6;
  // Only the testbench reads the symbol length.
  /* verilator lint_off UNUSEDPARAM */
  localparam int SUBCARRIERS = 3168;
  /* verilator lint_on UNUSEDPARAM */
  localparam int SECTIONS = 17;
  localparam int PRB_SUBCARRIERS = 12;

  // The last 24 PRBs form two sections, split unevenly at ten beams so that
  // each section still arrives no faster than its predecessor leaves.
  function automatic int section_prbs(int section);
    if (section < 15) begin
      return 16;
    end
    if (BEAMS == 10) begin
      return (section == 15) ? 13 : 11;
    end
    return 12;
  endfunction

  function automatic int section_first_prb(int section);
    if (section <= 15) begin
      return 16 * section;
    end
    if (section == 16) begin
      return 240 + section_prbs(15);
    end
    return 264;
  endfunction

endpackage
