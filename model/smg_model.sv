package smg_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // CONFIGURATION AND TAPS

  typedef struct {
    logic [31:0] code [16];
    int          count;
    int          resp_shift;
    int          out_shift;
  } smg_config_t;

  typedef struct {
    int re [2][16];
    int im [2][16];
  } smg_taps_t;

  // A computed set. Full-precision sums are kept beside the port view so
  // that tests can compare against hand-worked values. A class is used so
  // that a set is passed by handle rather than copied.
  class smg_set_t;
    int          count;
    int          resp_re [16][2][31];
    int          resp_im [16][2][31];
    longint      lag0_re [16][16];
    longint      lag0_im [16][16];
    longint      edge_re [16][16];
    longint      edge_im [16][16];
    longint      lag1_re [16][16];
    longint      lag1_im [16][16];
    logic [31:0] word [1024];
  endclass

  localparam int BLOCK_LAG0 = 0;
  localparam int BLOCK_LAG1 = 1;
  localparam int BLOCK_EDGE = 2;

  // ARITHMETIC

  function automatic longint rnd(longint x, int s);
    if (s == 0)
      return x;
    return (x + (longint'(1) <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint x, longint limit);
    if (x > limit)
      return limit;
    if (x < -limit)
      return -limit;
    return x;
  endfunction

  function automatic int chip(logic [31:0] code, int m);
    return int'(code[2*m +: 2]);
  endfunction

  // Multiply (re, im) by j to the power field
  function automatic void chip_mul(int field, int re, int im, output int out_re, output int out_im);
    case (field & 3)
      0: begin out_re = re;  out_im = im;  end
      1: begin out_re = -im; out_im = re;  end
      2: begin out_re = -re; out_im = -im; end
      default: begin out_re = im; out_im = -re; end
    endcase
  endfunction

  // conj(x) * y
  function automatic void conj_mul(int x_re, int x_im, int y_re, int y_im,
                                   output longint out_re, output longint out_im);
    out_re = longint'(x_re) * longint'(y_re) + longint'(x_im) * longint'(y_im);
    out_im = longint'(x_re) * longint'(y_im) - longint'(x_im) * longint'(y_re);
  endfunction

  // REGISTER AND PORT FORMATS

  function automatic smg_config_t config_from_regs(logic [31:0] code [16], logic [31:0] config_reg);
    smg_config_t cfg;
    for (int k = 0; k < 16; k++)
      cfg.code[k] = code[k];
    cfg.count      = int'(config_reg[4:0]);
    cfg.resp_shift = int'(config_reg[10:8]);
    cfg.out_shift  = int'(config_reg[19:16]);
    return cfg;
  endfunction

  function automatic logic [31:0] config_word(int count, int resp_shift, int out_shift);
    logic [31:0] word;
    word        = '0;
    word[4:0]   = count[4:0];
    word[10:8]  = resp_shift[2:0];
    word[19:16] = out_shift[3:0];
    return word;
  endfunction

  function automatic logic [19:0] tap_word(int re, int im);
    logic [19:0] word;
    word[19:10] = re[9:0];
    word[9:0]   = im[9:0];
    return word;
  endfunction

  function automatic logic [31:0] entry_word(longint re, longint im);
    logic [31:0] word;
    logic [63:0] wide_re;
    logic [63:0] wide_im;
    wide_re = re;
    wide_im = im;
    word[31:16] = wide_re[15:0];
    word[15:0]  = wide_im[15:0];
    return word;
  endfunction

  function automatic int word_re(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int word_im(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  // COMBINED RESPONSE

  function automatic void full_response(smg_config_t cfg, smg_taps_t taps, int k, int a, int n,
                                        output int out_re, output int out_im);
    int term_re;
    int term_im;
    out_re = 0;
    out_im = 0;
    for (int w = 0; w < 16; w++) begin
      if (n - w >= 0 && n - w <= 15) begin
        chip_mul(chip(cfg.code[k], n - w), taps.re[a][w], taps.im[a][w], term_re, term_im);
        out_re += term_re;
        out_im += term_im;
      end
    end
  endfunction

  function automatic void response(smg_config_t cfg, smg_taps_t taps, int k, int a, int n,
                                   output int out_re, output int out_im);
    int full_re;
    int full_im;
    full_response(cfg, taps, k, a, n, full_re, full_im);
    out_re = int'(sat(rnd(longint'(full_re), cfg.resp_shift), 511));
    out_im = int'(sat(rnd(longint'(full_im), cfg.resp_shift), 511));
  endfunction

  // STORED ENTRY

  function automatic logic [31:0] stored(longint re, longint im, int out_shift);
    return entry_word(sat(rnd(re, out_shift), 32767), sat(rnd(im, out_shift), 32767));
  endfunction

  function automatic logic [31:0] mirror(logic [31:0] word);
    return entry_word(longint'(word_re(word)), -longint'(word_im(word)));
  endfunction

  // SET

  function automatic smg_set_t compute_set(smg_taps_t taps, smg_config_t cfg);
    smg_set_t set;
    longint   prod_re;
    longint   prod_im;
    int       row;
    int       col;

    set = new();
    set.count = cfg.count;

    // Loops run over flattened indices, which keeps simulators from
    // unrolling them at every call site.
    for (int index = 0; index < 16 * 62; index++) begin
      int k;
      int a;
      int n;
      k = index / 62;
      a = (index / 31) % 2;
      n = index % 31;
      response(cfg, taps, k, a, n, set.resp_re[k][a][n], set.resp_im[k][a][n]);
    end

    // Gram sums
    for (int index = 0; index < 256; index++) begin
      row = index / 16;
      col = index % 16;
      set.lag0_re[row][col] = 0;
      set.lag0_im[row][col] = 0;
      set.edge_re[row][col] = 0;
      set.edge_im[row][col] = 0;
      set.lag1_re[row][col] = 0;
      set.lag1_im[row][col] = 0;
    end
    for (int index = 0; index < 256 * 62; index++) begin
      int a;
      int n;
      row = index / (16 * 62);
      col = (index / 62) % 16;
      a   = (index / 31) % 2;
      n   = index % 31;
      conj_mul(set.resp_re[row][a][n], set.resp_im[row][a][n],
               set.resp_re[col][a][n], set.resp_im[col][a][n], prod_re, prod_im);
      set.lag0_re[row][col] += prod_re;
      set.lag0_im[row][col] += prod_im;
      if (n >= 16) begin
        set.edge_re[row][col] += prod_re;
        set.edge_im[row][col] += prod_im;
      end
      if (n < 15) begin
        conj_mul(set.resp_re[row][a][n + 16], set.resp_im[row][a][n + 16],
                 set.resp_re[col][a][n], set.resp_im[col][a][n], prod_re, prod_im);
        set.lag1_re[row][col] += prod_re;
        set.lag1_im[row][col] += prod_im;
      end
    end

    // Read-port view
    for (int addr = 0; addr < 1024; addr++) begin
      int block;
      block = addr >> 8;
      row   = (addr >> 4) & 15;
      col   = addr & 15;
      set.word[addr] = '0;
      if (row < cfg.count && col < cfg.count) begin
        case (block)
          BLOCK_LAG0:
            if (row <= col)
              set.word[addr] = stored(set.lag0_re[row][col], set.lag0_im[row][col], cfg.out_shift);
            else
              set.word[addr] = mirror(stored(set.lag0_re[col][row], set.lag0_im[col][row], cfg.out_shift));
          BLOCK_LAG1:
            set.word[addr] = stored(set.lag1_re[row][col], set.lag1_im[row][col], cfg.out_shift);
          BLOCK_EDGE:
            if (row <= col)
              set.word[addr] = stored(set.edge_re[row][col], set.edge_im[row][col], cfg.out_shift);
            else
              set.word[addr] = mirror(stored(set.edge_re[col][row], set.edge_im[col][row], cfg.out_shift));
          default:
            set.word[addr] = '0;
        endcase
      end
    end
    return set;
  endfunction

  function automatic logic [31:0] read_word(smg_set_t set, logic [9:0] addr);
    return set.word[addr];
  endfunction

  // STATUS

  localparam int STATUS_UNHELD_ACCESS = 4;

  // unheld_access, set by an edge that samples rd_en or rd_release high with
  // no set held and cleared by a core reset alone. A STATUS read may return
  // any value the flag took while the request was open.
  class smg_unheld_t;
    bit       flag;
    bit [1:0] read_values;    // bit v set: a read may return v

    function new();
      core_reset();
    endfunction

    function bit [1:0] values();
      return flag ? 2'b10 : 2'b01;
    endfunction

    function void core_reset();
      flag = 1'b0;
      read_values |= values();
    endfunction

    function void sample(bit read, bit release_set, bit held);
      if ((read || release_set) && !held)
        flag = 1'b1;
      read_values |= values();
    endfunction

    function void open_read();
      read_values = values();
    endfunction

    function bit read_matches(logic [31:0] status);
      if ($isunknown(status[STATUS_UNHELD_ACCESS]))
        return 1'b0;
      return read_values[status[STATUS_UNHELD_ACCESS]];
    endfunction
  endclass

endpackage
