package nprach_tb_pkg;

  // REGISTER MAP
  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] REPETITIONS = 12'h004;
  localparam logic [11:0] SUBCARRIERS = 12'h008;
  localparam logic [11:0] CELL_ID     = 12'h00C;
  localparam logic [11:0] THRESHOLD   = 12'h010;
  localparam logic [11:0] SEPARATION  = 12'h014;
  localparam logic [11:0] STATUS      = 12'h018;
  localparam logic [11:0] IRQ_STATUS  = 12'h01C;
  localparam logic [11:0] IRQ_ENABLE  = 12'h020;
  localparam logic [11:0] PARAMS      = 12'h024;

  localparam int REGISTERS = 10;

  // STATUS AND INTERRUPT BITS
  localparam int CONFIGURED   = 0;
  localparam int ACTIVE       = 1;
  localparam int SEARCHING    = 2;
  localparam int PENDING      = 3;
  localparam int DONE         = 0;
  localparam int FRAME_ERROR  = 1;
  localparam int CONFIG_ERROR = 2;

  function automatic logic [31:0] register_mask(int index);
    case (index)
      0: return 32'h0000_01FF;
      1: return 32'h0000_007F;
      2: return 32'h0000_033F;
      3: return 32'h0000_01FF;
      4: return 32'h0000_FFFF;
      5: return 32'h0000_003F;
      8: return 32'h0000_0007;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_reset(int index);
    case (index)
      0: return 32'h0000_00C0;
      2: return 32'h0000_0300;
      4: return 32'h0000_0600;
      5: return 32'h0000_0004;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_configuration(logic [11:0] address);
    return address <= SEPARATION && address[1:0] == 2'b00;
  endfunction

  // REPORT WORDS
  function automatic logic [63:0] end_word(bit error, bit format, int count);
    return {1'b1, error, format, 53'd0, count[7:0]};
  endfunction

  function automatic string word_text(logic [63:0] word);
    if (word[63])
      return $sformatf("%016h (end: error %0d format %0d count %0d)", word, word[62], word[61], word[7:0]);
    return $sformatf("%016h (report: rank %0d candidate %0d t %0d f %0d energy %0d)", word, word[62], word[61:56],
                     word[55:50], $signed(word[49:47]), word[31:0]);
  endfunction

  // CONFIGURATION SETS FOR PROBES
  // A probe occasion is a tuser beat and then a beat with an early tlast. Set
  // A starts the occasion (aborted, format 0), set B is refused (format 1), so
  // the end-of-occasion word and the interrupt bit tell every mixture apart.
  localparam logic [31:0] PROBE_A_CTRL = 32'h0000_00C1;
  localparam logic [31:0] PROBE_A_SUBC = 32'h0000_0000;
  localparam logic [31:0] PROBE_A_THR  = 32'h0000_0600;
  localparam logic [31:0] PROBE_B_CTRL = 32'h0000_00C3;
  localparam logic [31:0] PROBE_B_SUBC = 32'h0000_0028;
  localparam logic [31:0] PROBE_B_THR  = 32'h0000_1234;

endpackage
