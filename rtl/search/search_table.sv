module search_table
  import skn_pkg::*, search_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  descriptor_t   descriptor,

  input  logic          lookup_valid,
  input  logic [8:0]    lookup_tag,
  input  logic [1:0]    lookup_dict,
  input  logic [127:0]  lookup_value,
  input  logic          lookup_invalid,

  input  logic          inject_read,
  input  slot_t         inject_slot,
  output logic          inject_valid,
  output logic [136:0]  inject_word,

  input  logic          write_enable,
  input  slot_t         write_slot,
  input  logic [136:0]  write_word,
  input  logic          mark_enable,
  input  logic          mark_value,
  input  logic          marks_clear,

  output table_stage_t  result,
  output logic [2:0]    corrected_count,
  output logic [2:0]    uncorrectable_count
);

  // entry
  table_stage_t stage [0:5];
  logic [5:0]   address [0:5][5];

  always_ff @(posedge clk) begin
    stage[0]               <= '0;
    stage[0].valid         <= lookup_valid;
    stage[0].inject        <= inject_read;
    stage[0].inject_level  <= inject_slot.level;
    stage[0].inject_index  <= inject_slot.index;
    stage[0].tag           <= lookup_tag;
    stage[0].dict          <= inject_read ? inject_slot.dict : lookup_dict;
    stage[0].value         <= lookup_value;
    stage[0].size          <= descriptor[lookup_dict].size;
    stage[0].height        <= height_of(descriptor[lookup_dict].size);
    stage[0].done          <= lookup_invalid;
    stage[0].invalid       <= lookup_invalid;
    if (rst) begin
      stage[0].valid  <= 1'b0;
      stage[0].inject <= 1'b0;
    end
  end

  // level 0 reads by dictionary alone
  search_copies #(.WIDTH(6), .COPIES(5)) entry_address (
    .clk,
    .d   ({inject_read ? inject_slot.dict : lookup_dict, 4'b0}),
    .q   (address[0])
  );

  // levels 0 to 2 in distributed RAM, 3 and 4 in EBR
  logic [4:0]   level_corrected;
  logic [4:0]   level_uncorrectable;

  for (genvar l = 0; l < 5; l++) begin : levels
    search_table_level #(.LEVEL(l), .BLOCK(l >= 3)) level (
      .clk,
      .rst,
      .in_stage      (stage[l]),
      .in_address    (address[l]),
      .out_stage     (stage[l+1]),
      .out_address   (address[l+1]),
      .write_enable  (write_enable && write_slot.level == 3'(l)),
      .write_dict    (write_slot.dict),
      .write_index   (write_slot.index),
      .write_word,
      .mark_enable   (mark_enable && write_slot.level == 3'(l)),
      .mark_value,
      .marks_clear,
      .corrected     (level_corrected[l]),
      .uncorrectable (level_uncorrectable[l])
    );
  end

  // the copy read for error injection comes out in the value and tag of its stage; the scrubber
  // waits for it, and has one read outstanding at most
  assign inject_valid = stage[5].inject;
  assign inject_word  = {stage[5].tag, stage[5].value};

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && $countones({stage[0].inject, stage[1].inject, stage[2].inject, stage[3].inject,
                            stage[4].inject, stage[5].inject}) > 1)
      $error("two copies read for injection at once");
`endif

  // events
  always_ff @(posedge clk) begin
    corrected_count     <= 3'($countones(level_corrected));
    uncorrectable_count <= 3'($countones(level_uncorrectable));
    if (rst) begin
      corrected_count     <= '0;
      uncorrectable_count <= '0;
    end
  end

  assign result = stage[5];

endmodule
