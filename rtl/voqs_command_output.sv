// Dequeue command output

module voqs_command_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [47:0] push_command,
  input  logic        deq_credit,
  output logic        deq_valid,
  output logic [47:0] deq_data,
  output logic [3:0]  count
);

  import voqs_pkg::MERGE_DEPTH;

  logic        head_valid;
  logic [47:0] head_command;
  logic [3:0]  credit;
  logic        send;

  voqs_pipeline_fifo #(
    .WIDTH(48),
    .DEPTH(8)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .push      (push),
    .push_data (push_command),
    .pop       (send),
    .head_valid(head_valid),
    .head_data (head_command),
    .count     (count)
  );

  // Send while the merge lane has room
  assign send = head_valid && (credit != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'(MERGE_DEPTH);
    end else if (send && !deq_credit) begin
      credit <= credit - 4'd1;
    end else if (deq_credit && !send) begin
      credit <= credit + 4'd1;
    end
  end

  // Register the command toward the merge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_valid <= 1'b0;
    end else begin
      deq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      deq_data <= head_command;
    end
  end

  // synopsys translate_off
  // Judge nothing until a reset follows power-up or a scan shift, which leave random state
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= (reset_seen || rst_n === 1'b0) && scan_en !== 1'b1;

  credit_in_range: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) credit <= 4'(MERGE_DEPTH))
    else $error("voqs_command_output: merge credit above the lane depth");
  send_with_credit: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !send || credit != 4'd0)
    else $error("voqs_command_output: command sent without merge credit");
  no_lost_command: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(push && count == 4'd8))
    else $error("voqs_command_output: command pushed into a full FIFO");
  // synopsys translate_on

endmodule
