// Memory request select between the decode engine and the core sequencer.
module ldpc_mem_mux (
  input  logic         engine_select,   // registered

  // engine requests
  input  logic         engine_post_req,
  input  logic         engine_post_we,
  input  logic [9:0]   engine_post_addr,
  input  logic [127:0] engine_post_wdata,
  input  logic         engine_ctrl_req,
  input  logic [8:0]   engine_ctrl_addr,

  // sequencer requests
  input  logic         shell_post_req,
  input  logic         shell_post_we,
  input  logic [9:0]   shell_post_addr,
  input  logic [127:0] shell_post_wdata,
  input  logic         shell_ctrl_req,
  input  logic         shell_ctrl_we,
  input  logic [8:0]   shell_ctrl_addr,
  input  logic [31:0]  shell_ctrl_wdata,
  input  logic [31:0]  shell_ctrl_wmask,

  // wrapper requests
  output logic         post_req,
  output logic         post_we,
  output logic [9:0]   post_addr,
  output logic [127:0] post_wdata,
  output logic         ctrl_req,
  output logic         ctrl_we,
  output logic [8:0]   ctrl_addr,
  output logic [31:0]  ctrl_wdata,
  output logic [31:0]  ctrl_wmask
);

  // POSTERIOR PAIR
  assign post_req   = engine_select ? engine_post_req   : shell_post_req;
  assign post_we    = engine_select ? engine_post_we    : shell_post_we;
  assign post_addr  = engine_select ? engine_post_addr  : shell_post_addr;
  assign post_wdata = engine_select ? engine_post_wdata : shell_post_wdata;

  // CONTROL MEMORY
  // The engine only reads it.
  assign ctrl_req   = engine_select ? engine_ctrl_req  : shell_ctrl_req;
  assign ctrl_we    = engine_select ? 1'b0             : shell_ctrl_we;
  assign ctrl_addr  = engine_select ? engine_ctrl_addr : shell_ctrl_addr;
  assign ctrl_wdata = shell_ctrl_wdata;
  assign ctrl_wmask = shell_ctrl_wmask;

endmodule
