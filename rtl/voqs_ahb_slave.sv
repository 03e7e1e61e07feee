// AHB-Lite register slave

module voqs_ahb_slave
  import voqs_pkg::*;
(
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic        ahb_write,
  input  logic [1:0]  ahb_trans,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // Status, already in this clock
  input  logic [3:0]  status,
  input  logic [15:0] revision,

  // Crossing to the core
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        response,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE_DATA,
    WAIT_CORE,
    ERROR_FIRST
  } state_t;

  state_t      state;
  logic [13:0] address;
  logic        transfer;
  logic        legal;
  logic        local_register;
  logic        core_read;

  // Treat BUSY like IDLE, so only the top bit of the transfer type matters
  logic unused_trans;
  assign unused_trans = ahb_trans[0];

  // Decode the address phase
  // Only aligned words are legal. ID, STATUS and REVISION are answered
  // here, and the rest of the map lives in the core.
  assign transfer = state == IDLE && ahb_sel && ahb_trans[1] && ahb_ready;

  always_comb begin
    legal = ahb_size == 3'b010 && ahb_addr[1:0] == 2'b00;
    if (ahb_addr[15:12] == 4'h1) begin
      local_register = 1'b0;
    end else if (ahb_addr <= ADDR_REVISION) begin
      local_register = ahb_addr == ADDR_ID || ahb_addr == ADDR_STATUS || ahb_addr == ADDR_REVISION;
    end else begin
      local_register = 1'b0;
      legal          = 1'b0;
    end
  end

  // Send core accesses to the crossing
  // A read leaves with the address phase, a write one cycle later with its data.
  assign core_read       = transfer && legal && !local_register && !ahb_write && core_rst_n;
  assign request         = core_read || (state == WRITE_DATA && core_rst_n);
  assign request_write   = state == WRITE_DATA;
  assign request_address = state == WRITE_DATA ? address : ahb_addr[15:2];
  assign request_wdata   = ahb_wdata;

  // Sequence the data phase
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      state        <= IDLE;
      ahb_readyout <= 1'b0;
      ahb_resp     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_readyout <= 1'b1;
          ahb_resp     <= 1'b0;
          if (transfer) begin
            if (!legal) begin
              state        <= ERROR_FIRST;
              ahb_readyout <= 1'b0;
              ahb_resp     <= 1'b1;
            end else if (!local_register) begin
              if (!core_rst_n) begin
                state        <= ERROR_FIRST;
                ahb_readyout <= 1'b0;
                ahb_resp     <= 1'b1;
              end else begin
                state        <= ahb_write ? WRITE_DATA : WAIT_CORE;
                ahb_readyout <= 1'b0;
              end
            end
          end
        end

        WRITE_DATA: begin
          if (!core_rst_n) begin
            state    <= ERROR_FIRST;
            ahb_resp <= 1'b1;
          end else begin
            state <= WAIT_CORE;
          end
        end

        WAIT_CORE: begin
          if (!core_rst_n || (response && response_error)) begin
            state    <= ERROR_FIRST;
            ahb_resp <= 1'b1;
          end else if (response) begin
            state        <= IDLE;
            ahb_readyout <= 1'b1;
          end
        end

        default: begin
          state        <= IDLE;
          ahb_readyout <= 1'b1;
        end
      endcase
    end
  end

  // Gate the address and read data registers
  // The read data gate opens on any transfer or answer, a superset that
  // leaves the legality and register decode to the data path.
  logic address_clk;
  logic rdata_clk;

  voqs_clock_gate u_address_gate (
    .clk       (fab_clk),
    .enable    (!fab_rst_n || transfer),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  voqs_clock_gate u_rdata_gate (
    .clk       (fab_clk),
    .enable    (!fab_rst_n || transfer || (state == WAIT_CORE && response)),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!fab_rst_n) begin
      address <= '0;
    end else if (transfer) begin
      address <= ahb_addr[15:2];
    end
  end

  always_ff @(posedge rdata_clk) begin
    if (!fab_rst_n) begin
      ahb_rdata <= '0;
    end else if (transfer && legal && local_register && !ahb_write) begin
      if (ahb_addr == ADDR_ID) begin
        ahb_rdata <= ID_VALUE;
      end else if (ahb_addr == ADDR_REVISION) begin
        ahb_rdata <= {16'd0, revision};
      end else begin
        ahb_rdata <= {28'd0, status};
      end
    end else if (state == WAIT_CORE && core_rst_n && response && !response_error) begin
      ahb_rdata <= response_rdata;
    end
  end

endmodule
