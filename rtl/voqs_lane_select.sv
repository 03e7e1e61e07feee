// Lane selection for one pipeline pair

module voqs_lane_select
  import voqs_pkg::*;
(
  input  logic [2:0]                            slice_id,
  input  logic [LANES-1:0]                      lane_valid,
  input  logic [LANES-1:0][ITEM_BITS-1:0]       lane_data,
  output logic [PIPELINES-1:0][1:0]             push_valid,
  output logic [PIPELINES-1:0][1:0][ITEM_BITS-1:0] push_data
);

  logic [PIPELINES-1:0][LANES-1:0] match;

  // Match lanes by slice and pipeline
  always_comb begin
    for (int p = 0; p < PIPELINES; p++) begin
      for (int k = 0; k < LANES; k++) begin
        match[p][k] = lane_valid[k]
                   && lane_data[k][31:29] == slice_id
                   && lane_data[k][28] == p[0];
      end
    end
  end

  // Take the first two matching lanes in lane order
  always_comb begin
    for (int p = 0; p < PIPELINES; p++) begin
      push_valid[p] = '0;
      push_data[p]  = '0;
      for (int k = 0; k < LANES; k++) begin
        if (match[p][k]) begin
          if (!push_valid[p][0]) begin
            push_valid[p][0] = 1'b1;
            push_data[p][0]  = lane_data[k];
          end else if (!push_valid[p][1]) begin
            push_valid[p][1] = 1'b1;
            push_data[p][1]  = lane_data[k];
          end
        end
      end
    end
  end

endmodule
