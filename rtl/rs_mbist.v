// ==========================================================================
// rs_mbist.v -- March C- engine for parallel SRAM banks
// ==========================================================================

module rs_mbist #(
  parameter BANKS      = 4,
  parameter ADDR_WIDTH = 6,
  parameter DATA_WIDTH = 256
) (
  input  wire                        clk,
  input  wire                        rst_n,
  input  wire                        start,
  output wire                        busy,
  output wire [BANKS-1:0]            fail,
  output wire                        sram_ce,
  output wire                        sram_we,
  output wire [ADDR_WIDTH-1:0]       sram_addr,
  output wire [DATA_WIDTH-1:0]       sram_wdata,
  input  wire [BANKS*DATA_WIDTH-1:0] sram_rdata
);

  // ------------------------------------------------------------------------
  // March sequence
  // ------------------------------------------------------------------------

  // elements 0 to 5: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam [2:0] LAST_ELEMENT = 3'd5;

  reg                  running;
  reg [2:0]            element;
  reg                  write_phase;
  reg [ADDR_WIDTH-1:0] count;
  reg                  check_issue;
  reg                  check_data;
  reg                  expect_issue;
  reg                  expect_data;
  reg [BANKS-1:0]      fail_flags;

  wire read_only;
  wire write_only;
  wire descending;
  wire write_value;
  wire read_now;
  wire write_now;
  wire last_address;
  wire address_done;

  assign read_only    = (element == LAST_ELEMENT);
  assign write_only   = (element == 3'd0);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign write_value  = element[0];
  assign read_now     = running & ~write_only & ~write_phase;
  assign write_now    = running & ~read_only & (write_phase | write_only);
  assign last_address = &count;
  assign address_done = write_only | read_only | write_phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (running & address_done & last_address & read_only) begin
      running <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      element     <= 3'd0;
      write_phase <= 1'b0;
      count       <= {ADDR_WIDTH{1'b0}};
    end else if (running) begin
      write_phase <= ~address_done & ~write_phase;
      if (address_done) begin
        count <= count + 1'b1;
        if (last_address) begin
          element <= element + 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // SRAM port
  // ------------------------------------------------------------------------

  assign sram_ce    = running;
  assign sram_we    = write_now;
  assign sram_addr  = count ^ {ADDR_WIDTH{descending}};
  assign sram_wdata = {DATA_WIDTH{write_value}};

  // ------------------------------------------------------------------------
  // Read check
  // ------------------------------------------------------------------------

  // Read data is compared two cycles after the read, once the host has
  // registered the macro output.
  always @(posedge clk) begin
    if (!rst_n) begin
      check_issue <= 1'b0;
      check_data  <= 1'b0;
    end else begin
      check_issue <= read_now & ~start;
      check_data  <= check_issue & ~start;
    end
  end

  always @(posedge clk) begin
    expect_issue <= ~element[0];
    expect_data  <= expect_issue;
  end

  genvar b;
  generate
    for (b = 0; b < BANKS; b = b + 1) begin : g_bank
      wire [DATA_WIDTH-1:0] word;
      wire                  mismatch;

      // backgrounds are solid, so a reduction replaces the bitwise compare
      assign word     = sram_rdata[DATA_WIDTH*b +: DATA_WIDTH];
      assign mismatch = expect_data ? ~&word : |word;

      always @(posedge clk) begin
        if (!rst_n) begin
          fail_flags[b] <= 1'b0;
        end else if (start) begin
          fail_flags[b] <= 1'b0;
        end else if (check_data & mismatch) begin
          fail_flags[b] <= 1'b1;
        end
      end
    end
  endgenerate

  assign busy = running | check_issue | check_data;
  assign fail = fail_flags;

endmodule
