module ctrl_flash #(
  parameter int HALF_PERIOD = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [7:0] send,
  input  logic       hold,
  output logic       busy,
  output logic [7:0] received,

  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso,
  output logic       flash_clk
);

  logic [7:0] shift;
  logic [2:0] count;
  logic       hold_select;
  logic       miso_sample;
  logic [$clog2(HALF_PERIOD+1)-1:0] timer;

  // spi mode 0, msb first, miso taken with the rising clock and shifted in with the falling one
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      busy        <= 1'b0;
      flash_cs_n  <= 1'b1;
      flash_clk   <= 1'b0;
      shift       <= '0;
      count       <= '0;
      hold_select <= 1'b0;
      miso_sample <= 1'b0;
      timer       <= '0;
      received    <= '0;
    end else if (!busy) begin
      if (start) begin
        busy        <= 1'b1;
        flash_cs_n  <= 1'b0;
        shift       <= send;
        count       <= '0;
        hold_select <= hold;
        timer       <= '0;
      end
    end else if (timer != $bits(timer)'(HALF_PERIOD - 1)) begin
      timer <= timer + 1'b1;
    end else begin
      timer <= '0;
      if (!flash_clk) begin
        flash_clk   <= 1'b1;
        miso_sample <= flash_miso;
      end else begin
        flash_clk <= 1'b0;
        shift     <= {shift[6:0], miso_sample};
        count     <= count + 1'b1;
        if (count == 3'd7) begin
          busy       <= 1'b0;
          received   <= {shift[6:0], miso_sample};
          flash_cs_n <= !hold_select;
        end
      end
    end

  assign flash_mosi = busy ? shift[7] : 1'b0;

endmodule
