  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMAND = 12'h00C;
  localparam logic [11:0] REG_SPATIAL0 = 12'h010;
  localparam logic [11:0] REG_SPATIAL1 = 12'h014;
  localparam logic [11:0] REG_SNAP_ROUNDS = 12'h020;
  localparam logic [11:0] REG_SNAP_ERRORS = 12'h024;
  localparam logic [11:0] REG_SNAP_OVERRUN = 12'h028;
  localparam logic [11:0] REG_SNAP_LATENCY = 12'h02C;
  localparam logic [11:0] REG_SNAP_ROUND_CYCLES0 = 12'h030;
  localparam logic [11:0] REG_SNAP_STATE = 12'h040;
  localparam logic [11:0] REG_SNAP_PAIRS = 12'h044;
  localparam logic [11:0] REG_CAL0 = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4E51_0001;
  localparam logic [31:0] STATUS_APPLY_PENDING = 32'h1;
  localparam logic [31:0] STATUS_APPLY_NEEDED = 32'h2;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h4;
  localparam logic [31:0] STATUS_SNAPSHOT_PENDING = 32'h8;
  localparam logic [31:0] COMMAND_APPLY = 32'h1;
  localparam logic [31:0] COMMAND_SNAPSHOT = 32'h2;

  // AHB-Lite master
  // Requests are queued and issued back to back, so one caller can pipeline
  // transfers and several callers can share the bus. Address and data phase
  // signals change on the falling edge of hclk, and the slave outputs are
  // read there too, half a cycle before the edge that samples them. The
  // master checks each response as its request asks, so callers stay small.
  localparam int EXPECT_NOTHING = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_ERROR = 2;
  localparam int EXPECT_DATA = 3;
  localparam int RESULT_SLOTS = 64;

  typedef struct {
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] address;
    logic [31:0] data;
    int          response;
    string       what;
    int          id;
    bit          select;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_next_id = 0;
  int           ahb_completed = 0;
  logic [31:0]  ahb_result_data [RESULT_SLOTS];
  bit           ahb_result_error [RESULT_SLOTS];

  ahb_request_t ahb_address_request;
  bit           ahb_address_pending = 0;
  ahb_request_t ahb_data_request;
  bit           ahb_data_active = 0;
  bit           ahb_error_first = 0;
  int           ahb_waits = 0;

  // 1 asserts hresetn at the next falling edge, 2 releases it
  int           hreset_command = 0;

  // hresetn falling in the cycle that begins a set number of cycles after
  // one transfer's data phase ends, and low over the rising edge that ends it
  int           hreset_after_id = -1;
  int           hreset_after_cycles = 0;
  int           hreset_countdown = 0;
  bit           fabric_checks = 0;
  bit           reset_port_fault = 0;

  // wait states of another slave in front of the next transfer
  int           foreign_waits = 0;
  bit           wait_reported [logic [12:0]];

  // bits that the register map does not name read as 0
  function automatic logic [31:0] unnamed_bits(logic [11:0] address);
    case (address)
      REG_CTRL:         return 32'hFFFF_FFFC;
      REG_STATUS:       return 32'hFFFF_FFF0;
      REG_SNAP_OVERRUN: return 32'hFFFF_0000;
      REG_SNAP_LATENCY: return 32'hFFFF_0000;
      REG_SNAP_STATE:   return 32'hFFFF_FFF8;
      default:          return 32'h0;
    endcase
  endfunction

  // a write to COMMAND waits one cycle, because its data decides whether it is an ERROR
  function automatic int expected_waits(ahb_request_t request);
    return (request.select && request.write && request.trans != 2'b01 && request.address == REG_COMMAND) ? 1 : 0;
  endfunction

  function automatic void ahb_finish(ahb_request_t request, bit error, logic [31:0] data, bit aborted);
    string access = request.write ? "write to" : "read of";

    if (aborted && request.response != EXPECT_NOTHING)
      fail($sformatf("AHB %s: %s %h cut by hresetn", request.what, access, request.address));
    else if (request.response == EXPECT_ERROR && !error)
      fail($sformatf("%s: %s %h got OKAY, expected ERROR", request.what, access, request.address));
    else if ((request.response == EXPECT_OKAY || request.response == EXPECT_DATA) && error)
      fail($sformatf("%s: %s %h got ERROR", request.what, access, request.address));
    else if (request.response == EXPECT_OKAY || request.response == EXPECT_DATA) begin
      if (ahb_waits != expected_waits(request) && !wait_reported.exists({request.write, request.address})) begin
        fail($sformatf("AHB: %s %h took %0d wait states, expected %0d", access, request.address, ahb_waits,
                       expected_waits(request)));
        wait_reported[{request.write, request.address}] = 1;
      end
      if (!request.write && (data & unnamed_bits(request.address)) != 0)
        fail($sformatf("AHB: %h reads %h, with bits set that the register map does not name", request.address, data));
      if (request.response == EXPECT_DATA && data !== request.data)
        fail($sformatf("%s: %h reads %h, expected %h", request.what, request.address, data, request.data));
    end
    ahb_result_error[request.id % RESULT_SLOTS] = error || aborted;
    ahb_result_data[request.id % RESULT_SLOTS] = data;
    ahb_completed = request.id + 1;
  endfunction

  always @(negedge hclk) begin
    bit ready;

    if (hreset_countdown > 0) begin
      hreset_countdown--;
      if (hreset_countdown == 0)
        hreset_command = 1;
    end

    if (hreset_command == 1) begin
      hreset_command = 0;
      hresetn = 1'b0;
      if (ahb_data_active)
        ahb_finish(ahb_data_request, 1, '0, 1);
      if (ahb_address_pending)
        ahb_finish(ahb_address_request, 1, '0, 1);
      ahb_data_active = 0;
      ahb_address_pending = 0;
      ahb_error_first = 0;
    end

    if (hreset_command == 2) begin
      hreset_command = 0;
      hresetn = 1'b1;
      reset_port_fault = 0;
    end

    if (!hresetn) begin
      if (fabric_checks && !reset_port_fault && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("AHB: hreadyout %b and hresp %b while hresetn is low, expected 1 and OKAY", hreadyout, hresp));
        reset_port_fault = 1;
      end
      fabric_checks = 1;
      htrans = 2'b00;
      hsel = 1'b0;
      foreign_stall = 1'b0;
    end else begin
      ready = hreadyout;

      // data phase
      if (ahb_data_active) begin
        if (ahb_data_request.write)
          hwdata = (ahb_data_request.trans == 2'b01) ? 32'hDEAD_BEEF : ahb_data_request.data;
        if (ready) begin
          if (hresp && !ahb_error_first)
            fail($sformatf("AHB: ERROR response to %h in one cycle, not two", ahb_data_request.address));
          if (!hresp && ahb_error_first)
            fail($sformatf("AHB: ERROR response to %h dropped in its second cycle", ahb_data_request.address));
          ahb_finish(ahb_data_request, hresp, hrdata, 0);
          ahb_data_active = 0;
          if (ahb_data_request.id == hreset_after_id) begin
            hreset_countdown = hreset_after_cycles + 1;
            hreset_after_id = -1;
          end
        end else begin
          if (hresp) begin
            if (ahb_error_first)
              fail($sformatf("AHB: ERROR response to %h longer than two cycles", ahb_data_request.address));
            ahb_error_first = 1;
          end else if (ahb_error_first) begin
            fail($sformatf("AHB: ERROR response to %h withdrawn", ahb_data_request.address));
          end else begin
            ahb_waits++;
          end
          if (ahb_waits == 200)
            fail($sformatf("AHB: transfer to %h held for 200 wait states", ahb_data_request.address));
        end
      end else if (fabric_checks && hresp) begin
        fail("AHB: hresp high with no transfer in its data phase");
      end

      // address phase, where IDLE keeps hsel and the last address as a parked master does
      if (!ahb_address_pending) begin
        if (ahb_queue.size() > 0) begin
          ahb_address_request = ahb_queue.pop_front();
          ahb_address_pending = 1;
          hsel = ahb_address_request.select;
          htrans = ahb_address_request.trans;
          haddr = ahb_address_request.address;
          hwrite = ahb_address_request.write;
          hsize = ahb_address_request.size;
        end else begin
          htrans = 2'b00;
        end
      end

      // another slave's data phase holds hready low under our address phase
      foreign_stall = 1'b0;
      if (ahb_address_pending && !ahb_data_active && foreign_waits > 0) begin
        foreign_waits--;
        foreign_stall = 1'b1;
        hwdata = 32'hDEAD_BEEF;
        ready = 1'b0;
      end
      if (ready && ahb_address_pending) begin
        ahb_data_request = ahb_address_request;
        ahb_data_active = 1;
        ahb_address_pending = 0;
        ahb_error_first = 0;
        ahb_waits = 0;
      end
    end
  end

  // a request with select 0 is a transfer to another slave on the bus, which
  // this slave must let pass with no wait state, no error and no effect
  function automatic int ahb_post(bit write, logic [11:0] address, logic [31:0] data, int response,
                                  string what = "AHB", logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                                  bit select = 1);
    ahb_request_t request;

    request.trans = trans;
    request.write = write;
    request.size = size;
    request.address = address;
    request.data = data;
    request.response = response;
    request.what = what;
    request.select = select;
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  task automatic ahb_wait(int id);
    while (ahb_completed <= id)
      @(negedge hclk);
  endtask

  task automatic ahb_collect(int id, output bit error, output logic [31:0] data);
    ahb_wait(id);
    error = ahb_result_error[id % RESULT_SLOTS];
    data = ahb_result_data[id % RESULT_SLOTS];
  endtask

  // register access with the expected response
  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;

    ahb_collect(ahb_post(0, address, '0, EXPECT_OKAY), error, data);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    ahb_wait(ahb_post(1, address, data, EXPECT_OKAY));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, string what);
    ahb_wait(ahb_post(0, address, expected, EXPECT_DATA, what));
  endtask

  task automatic reg_write_refused(logic [11:0] address, logic [31:0] data, string what, input logic [2:0] size = 3'd2);
    ahb_wait(ahb_post(1, address, data, EXPECT_ERROR, what, size));
  endtask

  task automatic reg_read_refused(logic [11:0] address, string what, input logic [2:0] size = 3'd2);
    ahb_wait(ahb_post(0, address, '0, EXPECT_ERROR, what, size));
  endtask

  // fabric reset, released on an hclk edge like the AHB system does
  task automatic fabric_reset_assert();
    hreset_command = 1;
    while (hresetn)
      @(posedge hclk);
  endtask

  function automatic void fabric_reset_after(int id, int cycles);
    hreset_after_id = id;
    hreset_after_cycles = cycles;
  endfunction

  task automatic fabric_reset_wait();
    while (hresetn)
      @(posedge hclk);
  endtask

  task automatic fabric_reset_release();
    hreset_command = 2;
    while (!hresetn)
      @(posedge hclk);
  endtask
