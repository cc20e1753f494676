package tsi_tb_pkg;

  typedef enum int {
    AHB_ACCESS,
    AHB_IDLE,
    AHB_BUSY,
    AHB_OTHER,
    AHB_NONE
  } ahb_kind_e;

  typedef enum int {
    RESP_PENDING,
    RESP_OKAY,
    RESP_ERROR,
    RESP_CUT
  } ahb_resp_e;

  // one transfer of the testbench's AHB master
  class tsi_ahb_request;
    ahb_kind_e   kind;
    logic [11:0] address;
    bit          write;
    logic [2:0]  size;
    logic [31:0] wdata;
    bit          sequential;
    int          other_waits;
    bit          check;
    bit          window;
    int          epoch;
    ahb_resp_e   resp;
    logic [31:0] rdata;
    int          waits;
    bit          accepted;
    bit          done;
    longint      accept_ps;
    longint      accept_cycle;
    longint      done_ps;
    longint      done_cycle;

    function new(ahb_kind_e transfer, logic [11:0] where, bit is_write, logic [31:0] value);
      kind = transfer;
      address = where;
      write = is_write;
      size = 3'd2;
      wdata = value;
      sequential = 0;
      other_waits = 0;
      check = 1;
      window = 0;
      epoch = 0;
      resp = RESP_PENDING;
      rdata = 0;
      waits = 0;
      accepted = 0;
      done = 0;
      accept_ps = 0;
      accept_cycle = 0;
      done_ps = 0;
      done_cycle = 0;
    endfunction
  endclass

endpackage
