// Black-level guard logic of dmu_top
module dmu_top_guard_patch (
  // configuration write from the packet parser
  input  logic        config_write,
  input  logic [8:0]  config_address,
  input  logic [9:0]  config_data,

  // frame-start copy state
  input  logic        copy_busy,
  input  logic        copy_issue,
  input  logic [6:0]  copy_address,
  input  logic [2:0]  settle,

  // next states of the release's logic
  input  logic        copy_issue_old,
  input  logic [2:0]  settle_old,
  input  logic [9:0]  cfg_data_old,

  input  logic [9:0]  black_level,

  output logic [9:0]  black_level_next,
  output logic        copy_issue_next,
  output logic [2:0]  settle_next,
  output logic [9:0]  cfg_data_next
);

  logic issuing;
  logic at_xtalk_end;
  logic at_black_level;

  assign issuing = copy_busy && copy_issue;
  assign at_xtalk_end = copy_address == 7'h67;
  assign at_black_level = copy_address == 7'h68;

  // Write BLACK_LEVEL
  assign black_level_next = (config_write && config_address == 9'h068) ? config_data : black_level;

  // Move the copy's last word from 0x67 to 0x68
  always_comb begin
    copy_issue_next = copy_issue_old;
    settle_next = settle_old;
    if (issuing && at_xtalk_end) begin
      copy_issue_next = 1'b1;
      settle_next = settle;
    end else if (issuing && at_black_level) begin
      copy_issue_next = 1'b0;
      settle_next = 3'd6;
    end
  end

  // Copy BLACK_LEVEL, where the release's word is 0
  assign cfg_data_next = cfg_data_old | ({10{at_black_level}} & black_level);

endmodule
