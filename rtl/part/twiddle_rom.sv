// Twiddle factors W^e for every lane, three cycles after the exponent.
module twiddle_rom
  import prach_pkg::*;
  import prach_coef_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          active,     // clock enable from dft_ctrl
  input  logic [LANES-1:0][9:0]         exponent,   // e of TW[e], 0 to 1023
  input  logic                          conj,       // return conj(TW[e])
  output logic [LANES-1:0][15:0]        tw_re,
  output logic [LANES-1:0][15:0]        tw_im
);

  // CLOCK GATE
  logic rom_clk;

  clk_gate u_gate (
    .clk(clk),
    .enable(active),
    .rst_active(!rst_n),
    .test_en(test_mode),
    .gclk(rom_clk)
  );

  // EIGHTH-WAVE TABLE
  // Only the first octant is stored; index 256 (cos = sin) is decoded
  // separately so that the table keeps an 8-bit index.
  localparam logic [14:0] DIAGONAL = TW_RE[256][14:0];

  logic [255:0][14:0] cos_rom;
  logic [255:0][14:0] sin_rom;

  for (genvar j = 0; j < 256; j++) begin : g_rom
    assign cos_rom[j] = TW_RE[j][14:0];
    assign sin_rom[j] = 15'(-TW_IM[j]);
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    // FOLD
    logic [1:0] octant;
    logic [8:0] folded;

    assign octant = exponent[l][9:8];
    assign folded = octant[0] ? (9'd256 - 9'(exponent[l][7:0])) : 9'(exponent[l][7:0]);

    logic [7:0] f_index;
    logic       f_diagonal;
    logic       f_swap;
    logic       f_re_neg;
    logic       f_im_neg;

    always_ff @(posedge rom_clk) begin
      if (!rst_n) begin
        f_index <= '0;
        f_diagonal <= 1'b0;
        f_swap <= 1'b0;
        f_re_neg <= 1'b0;
        f_im_neg <= 1'b0;
      end else begin
        f_index <= folded[7:0];
        f_diagonal <= folded[8];
        f_swap <= octant[0] ^ octant[1];
        f_re_neg <= octant[1];
        f_im_neg <= !conj;
      end
    end

    // LOOKUP
    logic [14:0] cos_mag;
    logic [14:0] sin_mag;

    assign cos_mag = f_diagonal ? DIAGONAL : cos_rom[f_index];
    assign sin_mag = f_diagonal ? DIAGONAL : sin_rom[f_index];

    logic [14:0] l_re_mag;
    logic [14:0] l_im_mag;
    logic        l_re_neg;
    logic        l_im_neg;

    always_ff @(posedge rom_clk) begin
      if (!rst_n) begin
        l_re_mag <= '0;
        l_im_mag <= '0;
        l_re_neg <= 1'b0;
        l_im_neg <= 1'b0;
      end else begin
        l_re_mag <= f_swap ? sin_mag : cos_mag;
        l_im_mag <= f_swap ? cos_mag : sin_mag;
        l_re_neg <= f_re_neg;
        l_im_neg <= f_im_neg;
      end
    end

    // SIGN
    always_ff @(posedge rom_clk) begin
      if (!rst_n) begin
        tw_re[l] <= '0;
        tw_im[l] <= '0;
      end else begin
        tw_re[l] <= l_re_neg ? -{1'b0, l_re_mag} : {1'b0, l_re_mag};
        tw_im[l] <= l_im_neg ? -{1'b0, l_im_mag} : {1'b0, l_im_mag};
      end
    end

  end

endmodule
