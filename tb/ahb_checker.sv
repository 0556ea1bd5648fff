module ahb_checker #(
  parameter int RESET_GRACE = 4,                // fabric cycles from reset assertion to the slave's reset state
  parameter int WAIT_LIMIT = 256,
  parameter bit [11:0] ID_ADDRESS = 12'h100,
  parameter bit [11:0] STATUS_ADDRESS = 12'h104,
  parameter bit [31:0] ID_VALUE = 32'h0
) (
  input logic clk,
  input logic rst_n,
  input logic enabled,                          // set once the first reset has acted
  input logic hsel,
  input logic [11:0] haddr,
  input logic [1:0] htrans,
  input logic hwrite,
  input logic [2:0] hsize,
  input logic [2:0] hburst,
  input logic [3:0] hprot,
  input logic [31:0] hwdata,
  input logic hready,
  input logic [31:0] hrdata,
  input logic hreadyout,
  input logic hresp
);

  int reset_cycles = 0;
  bit data_phase = 1'b0;                        // a transfer of this slave is in its data phase
  bit data_write = 1'b0;
  bit previous_error_first = 1'b0;
  bit previous_hready = 1'b1;
  bit [11:0] held_addr = '0;
  bit [1:0] held_trans = '0;
  bit held_write = 1'b0;
  bit [2:0] held_size = '0;
  bit held_sel = 1'b0;
  int waits = 0;
  bit [11:0] data_addr = '0;
  bit [2:0] data_size = '0;
  int errors = 0;
  int transfers = 0;
  int error_responses = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      data_phase <= 1'b0;
      previous_error_first <= 1'b0;
      previous_hready <= 1'b1;
      waits <= 0;
      if (enabled && reset_cycles >= RESET_GRACE) begin
        if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
          errors <= errors + 1;
          $error("AHB: HREADYOUT %b HRESP %b during the fabric reset (must be high and OKAY)", hreadyout, hresp);
        end
      end
    end
    else if (enabled) begin
      reset_cycles <= 0;

      // RESPONSE ENCODING
      if ($isunknown({hreadyout, hresp})) begin
        errors <= errors + 1;
        $error("AHB: HREADYOUT or HRESP unknown (%b %b)", hreadyout, hresp);
      end
      if (!data_phase && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        errors <= errors + 1;
        $error("AHB: no transfer in its data phase but HREADYOUT %b HRESP %b (idle needs a zero-wait OKAY)",
               hreadyout, hresp);
      end
      if (previous_error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
        errors <= errors + 1;
        $error("AHB: first ERROR cycle not followed by HRESP high with HREADYOUT high");
      end
      if (hresp === 1'b1 && hreadyout === 1'b1 && !previous_error_first) begin
        errors <= errors + 1;
        $error("AHB: ERROR completed without its first cycle (HREADYOUT low)");
      end
      if (hready !== hreadyout) begin
        errors <= errors + 1;
        $error("AHB: HREADY does not follow HREADYOUT in this single-slave bench");
      end
      previous_error_first <= (hresp === 1'b1 && hreadyout === 1'b0);

      // ID AND STATUS
      // a STATUS write completes in its first data cycle with OKAY, an ID write gets the two-cycle ERROR, and
      // the ID reads its value with no wait state
      if (data_phase && data_size == 3'd2 && data_addr == STATUS_ADDRESS && data_write && waits == 0
          && !(hreadyout === 1'b1 && hresp === 1'b0)) begin
        errors <= errors + 1;
        $error("AHB: STATUS write without a zero-wait OKAY (HREADYOUT %b HRESP %b)", hreadyout, hresp);
      end
      if (data_phase && data_size == 3'd2 && data_addr == ID_ADDRESS && data_write && waits == 0
          && !(hreadyout === 1'b0 && hresp === 1'b1)) begin
        errors <= errors + 1;
        $error("AHB: ID write without the first ERROR cycle (HREADYOUT %b HRESP %b)", hreadyout, hresp);
      end
      if (data_phase && data_size == 3'd2 && data_addr == ID_ADDRESS && !data_write
          && !(hreadyout === 1'b1 && hresp === 1'b0 && hrdata === ID_VALUE)) begin
        errors <= errors + 1;
        $error("AHB: ID read gave HREADYOUT %b HRESP %b HRDATA 0x%08h", hreadyout, hresp, hrdata);
      end

      // WAIT STATES
      if (hreadyout === 1'b0) begin
        waits <= waits + 1;
        if (waits + 1 > WAIT_LIMIT) begin
          errors <= errors + 1;
          $error("AHB: more than %0d wait states", WAIT_LIMIT);
        end
      end
      else waits <= 0;

      // MASTER HOLDS ITS ADDRESS PHASE WHILE HREADY IS LOW
      if (!previous_hready && held_sel && held_trans[1] && !(hresp === 1'b1)) begin
        if (haddr !== held_addr || htrans !== held_trans || hwrite !== held_write || hsize !== held_size
            || hsel !== held_sel) begin
          errors <= errors + 1;
          $error("AHB: address phase changed during a wait state");
        end
      end

      // PHASE TRACKING
      if (hready === 1'b1) begin
        data_phase <= hsel === 1'b1 && htrans[1] === 1'b1;
        data_write <= hwrite;
        data_addr <= haddr;
        data_size <= hsize;
        if (hsel === 1'b1 && htrans[1] === 1'b1) transfers <= transfers + 1;
        if (hresp === 1'b1) error_responses <= error_responses + 1;
      end
      held_addr <= haddr;
      held_trans <= htrans;
      held_write <= hwrite;
      held_size <= hsize;
      held_sel <= hsel;
      previous_hready <= hready;
    end
  end

endmodule
