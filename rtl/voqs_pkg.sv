// Scheduler package

package voqs_pkg;

  // Sizes
  localparam int SLICES         = 8;
  localparam int PIPELINES      = 2;
  localparam int LANES          = 4;
  localparam int QUEUE_BITS     = 13;
  localparam int LOCAL_QUEUE_BITS = 9;
  localparam int LOCAL_PORT_BITS  = 6;
  localparam int CLASS_BITS     = 3;
  localparam int CREDIT_BITS    = 19;
  localparam int BALANCE_BITS   = 24;
  localparam int RATE_BITS      = 24;
  localparam int TIME_BITS      = 32;
  localparam int STAMP_BITS     = 16;
  localparam int ITEM_BITS      = 32;
  localparam int COMMAND_BITS   = 48;
  localparam int INGRESS_DEPTH  = 16;
  localparam int MERGE_DEPTH    = 8;
  localparam int SLOTS          = 256;
  localparam int SWEEP_WORDS    = 128;
  localparam int MACROS_PER_SLICE = 10;

  // Grant and backlog item fields
  function automatic logic [QUEUE_BITS-1:0] item_queue(input logic [ITEM_BITS-1:0] item);
    return item[31:19];
  endfunction

  function automatic logic [CREDIT_BITS-1:0] item_credit(input logic [ITEM_BITS-1:0] item);
    return item[18:0];
  endfunction

  // Dequeue command fields
  function automatic logic [COMMAND_BITS-1:0] make_command(input logic [QUEUE_BITS-1:0] queue,
                                                           input logic [CREDIT_BITS-1:0] budget,
                                                           input logic [STAMP_BITS-1:0] stamp);
    return {queue, budget, stamp};
  endfunction

  // Record fields
  localparam int RECORD_HAS_DATA = 24;

  // Shaper word fields
  localparam int SHAPER_RATE_LSB = 32;

  // Register map
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_GRANULARITY = 16'h0008;
  localparam logic [15:0] ADDR_BIST_CONTROL = 16'h000C;
  localparam logic [15:0] ADDR_BIST_FAIL   = 16'h0010;
  localparam logic [15:0] ADDR_REVISION    = 16'h0030;
  localparam logic [15:0] ADDR_RATE        = 16'h1000;
  localparam logic [31:0] ID_VALUE         = 32'h564F5153;
  localparam logic [3:0]  GRANULARITY_RESET = 4'd4;

  // Revision of the layout, read from tie cells: base layers, then metal layers
  localparam logic [7:0]  REVISION_MAJOR   = 8'd2;
  localparam logic [7:0]  REVISION_MINOR   = 8'd0;

endpackage
