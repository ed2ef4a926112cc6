module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic        core_ready,
  input  logic        complete,
  input  logic [31:0] complete_rdata,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [15:0] request_wdata,
  output logic        in_reset
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    READ_ACCEPT,
    WRITE_ACCEPT,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        write_waiting;
  logic        read_last;
  logic        read_legal;
  logic        write_legal;
  logic [15:0] unused_wdata;

  assign unused_wdata = s_axi_wdata[31:16];

  // registers of the interface description, word aligned
  function automatic logic mapped(input logic [11:0] address);
    logic aligned;
    logic control;
    logic reference;
    logic tap;

    aligned = (address[1:0] == 2'b00);
    control = (address[11:4] == 8'h00);
    reference = (address[11:5] == 7'h08) || (address == 12'h120);
    tap = (address[11:7] == 5'h04);
    return aligned && (control || reference || tap);
  endfunction

  assign read_legal = mapped(s_axi_araddr);
  assign write_legal = mapped(s_axi_awaddr) && (s_axi_awaddr != 12'h00C) && (s_axi_wstrb == 4'hF);

  // address and data of a write are taken together
  assign write_waiting = s_axi_awvalid & s_axi_wvalid;
  assign s_axi_wready = s_axi_awready;

  // one transfer at a time, a waiting read and write in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      read_last <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (core_ready && !complete) begin
            if (s_axi_arvalid && !(write_waiting && read_last)) begin
              state <= READ_ACCEPT;
              s_axi_arready <= 1'b1;
              read_last <= 1'b1;
            end else if (write_waiting) begin
              state <= WRITE_ACCEPT;
              s_axi_awready <= 1'b1;
              read_last <= 1'b0;
            end
          end
        end

        READ_ACCEPT: begin
          if (s_axi_arvalid) begin
            s_axi_arready <= 1'b0;

            if (core_ready && read_legal) begin
              request <= 1'b1;
              state <= WAIT_CORE;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= SLVERR;
              state <= RESPOND;
            end
          end
        end

        WRITE_ACCEPT: begin
          if (write_waiting) begin
            s_axi_awready <= 1'b0;

            if (core_ready && write_legal) begin
              request <= 1'b1;
              state <= WAIT_CORE;
            end else begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= SLVERR;
              state <= RESPOND;
            end
          end
        end

        // a core reset ends the transfer with an error
        WAIT_CORE: begin
          if (!core_ready || complete) begin
            request <= 1'b0;
            state <= RESPOND;

            if (request_write) begin
              s_axi_bvalid <= 1'b1;
              s_axi_bresp <= core_ready ? OKAY : SLVERR;
            end else begin
              s_axi_rvalid <= 1'b1;
              s_axi_rresp <= core_ready ? OKAY : SLVERR;
            end
          end
        end

        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access held for the core while the request is up
  always_ff @(posedge clk) begin
    if (state == READ_ACCEPT && s_axi_arvalid) begin
      request_write <= 1'b0;
      request_address <= s_axi_araddr[11:2];
    end else if (state == WRITE_ACCEPT && write_waiting) begin
      request_write <= 1'b1;
      request_address <= s_axi_awaddr[11:2];
      request_wdata <= s_axi_wdata[15:0];
    end
  end

  // read data is zero with an error
  always_ff @(posedge clk) begin
    if (state == READ_ACCEPT && s_axi_arvalid) begin
      s_axi_rdata <= 32'd0;
    end else if (state == WAIT_CORE && !request_write && complete) begin
      s_axi_rdata <= core_ready ? complete_rdata : 32'd0;
    end
  end

  // axi_rst_n arrives half a cycle late, too late for a core flop, so the core sees this copy
  always_ff @(posedge clk) begin
    in_reset <= ~rst_n;
  end

endmodule
