module ahb_master (
    input  logic        hclk,
    output logic        hresetn,
    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [31:0] hwdata,
    input  logic        hreadyout,
    input  logic        hresp,
    input  logic [31:0] hrdata,
    output int          failures
);

    localparam int DEPTH = 64;
    localparam int OKAY = 0;
    localparam int ERROR = 1;
    localparam int ANY = 2;

    // REQUEST QUEUE
    logic        req_sel [0:DEPTH-1];
    logic [1:0]  req_trans [0:DEPTH-1];
    logic [11:0] req_addr [0:DEPTH-1];
    logic        req_write [0:DEPTH-1];
    logic [2:0]  req_size [0:DEPTH-1];
    logic [31:0] req_wdata [0:DEPTH-1];
    int          req_expect [0:DEPTH-1];
    logic [31:0] req_mask [0:DEPTH-1];
    logic [31:0] req_value [0:DEPTH-1];
    logic        req_done [0:DEPTH-1];
    logic        req_resp [0:DEPTH-1];
    logic [31:0] req_rdata [0:DEPTH-1];
    int          req_error_cycles [0:DEPTH-1];
    int          req_wait_cycles [0:DEPTH-1];

    int  head = 0;                  // next request to post
    int  tail = 0;                  // next request to issue
    int  address_id = -1;
    int  data_id = -1;
    logic in_reset = 1'b1;
    int  reset_edges = 0;
    int  reset_length = 4;
    logic locked = 1'b0;
    logic trace = 1'b0;

    initial begin
        failures = 0;
        hresetn = 1'b0;
        hsel = 1'b0;
        haddr = '0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hsize = 3'd2;
        hwdata = '0;
        for (int i = 0; i < DEPTH; i++) begin
            req_done[i] = 1'b0;
            req_resp[i] = 1'b0;
            req_rdata[i] = '0;
        end
    end

    task automatic report(string text);
        failures++;
        if (failures <= 40) $display("FAIL ahb %0.2f ns: %s", $realtime, text);
    endtask

    // BUS ACCESS
    task automatic acquire();
        while (locked) @(posedge hclk);
        locked = 1'b1;
    endtask

    task automatic release_bus();
        locked = 1'b0;
    endtask

    task automatic post(input logic sel, input logic [1:0] trans, input logic [11:0] addr, input logic write,
                        input logic [2:0] size, input logic [31:0] wdata, input int expect_resp,
                        input logic [31:0] mask, input logic [31:0] value, output int id);
        id = head % DEPTH;
        req_sel[id] = sel;
        req_trans[id] = trans;
        req_addr[id] = addr;
        req_write[id] = write;
        req_size[id] = size;
        req_wdata[id] = wdata;
        req_expect[id] = expect_resp;
        req_mask[id] = mask;
        req_value[id] = value;
        req_done[id] = 1'b0;
        req_error_cycles[id] = 0;
        req_wait_cycles[id] = 0;
        head++;
    endtask

    task automatic finish_wait(input int id);
        while (!req_done[id]) @(posedge hclk);
    endtask

    task automatic write(input logic [11:0] addr, input logic [31:0] data, input int expect_resp = OKAY,
                         input logic [2:0] size = 3'd2);
        int id;
        post(1'b1, 2'b10, addr, 1'b1, size, data, expect_resp, '0, '0, id);
        finish_wait(id);
    endtask

    task automatic read(input logic [11:0] addr, output logic [31:0] data, input logic [31:0] mask = '0,
                        input logic [31:0] value = '0, input int expect_resp = OKAY, input logic [2:0] size = 3'd2);
        int id;
        post(1'b1, 2'b10, addr, 1'b0, size, '0, expect_resp, mask, value, id);
        finish_wait(id);
        data = req_rdata[id];
    endtask

    task automatic check(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value);
        logic [31:0] data;
        read(addr, data, mask, value);
    endtask

    task automatic quiet(input logic sel, input logic [1:0] trans, input logic [11:0] addr, input logic write,
                         input logic [31:0] data);
        int id;
        post(sel, trans, addr, write, 3'd2, data, OKAY, '0, '0, id);
        finish_wait(id);
    endtask

    // Asserts hresetn now. It is released at an hclk edge after the given number of edges in reset, and a
    // request posted meanwhile goes out in the first cycle after release.
    task automatic reset_start(input int edges);
        hresetn <= 1'b0;
        in_reset = 1'b1;
        reset_edges = 0;
        reset_length = edges;
        address_id = -1;
        data_id = -1;
        tail = head;
    endtask

    task automatic reset_wait();
        while (in_reset) @(posedge hclk);
    endtask

    task automatic drive_next();
        if (tail != head) begin
            address_id = tail % DEPTH;
            tail++;
            hsel <= req_sel[address_id];
            htrans <= req_trans[address_id];
            haddr <= req_addr[address_id];
            hwrite <= req_write[address_id];
            hsize <= req_size[address_id];
        end else begin
            address_id = -1;
            hsel <= 1'b1;
            htrans <= 2'b00;
            haddr <= '0;
            hwrite <= 1'b0;
            hsize <= 3'd2;
        end
    endtask

    // A well-formed write to PICTURE_SIZE takes one wait state: its range check needs the write data.
    function automatic int expected_waits(input int id);
        return (req_trans[id][1] && req_write[id] && req_addr[id] == 12'h008 && req_size[id] == 3'd2) ? 1 : 0;
    endfunction

    task automatic complete(input int id);
        string what;
        what = $sformatf("%s 0x%03h", req_trans[id] == 2'b10 ? (req_write[id] ? "write" : "read") :
                         req_trans[id] == 2'b00 ? "idle" : "busy", req_addr[id]);
        req_resp[id] = hresp;
        req_rdata[id] = hrdata;
        if (req_wait_cycles[id] != expected_waits(id))
            report($sformatf("%s: %0d wait states, expected %0d", what, req_wait_cycles[id], expected_waits(id)));
        if (hresp && req_error_cycles[id] != 1)
            report($sformatf("%s: ERROR response not in the two-cycle form", what));
        if (!hresp && req_error_cycles[id] != 0)
            report($sformatf("%s: ERROR first cycle followed by OKAY", what));
        if (req_expect[id] != ANY && hresp != (req_expect[id] == ERROR))
            report($sformatf("%s: response %s, expected %s", what, hresp ? "ERROR" : "OKAY",
                             req_expect[id] == ERROR ? "ERROR" : "OKAY"));
        if (!req_write[id] && !hresp && ((hrdata ^ req_value[id]) & req_mask[id]) != 0)
            report($sformatf("%s: read 0x%08h, expected 0x%08h under mask 0x%08h", what, hrdata, req_value[id],
                             req_mask[id]));
        req_done[id] = 1'b1;
        if (trace)
            $display("ahb %0.2f ns: %s size %0d data %08h -> %s %08h", $realtime, what, req_size[id],
                     req_wdata[id], hresp ? "ERROR" : "OKAY", hrdata);
    endtask

    // PIPELINE
    always @(posedge hclk) begin
        if (in_reset) begin
            if (reset_edges >= 1 && (hreadyout !== 1'b1 || hresp !== 1'b0))
                report("hreadyout not high or hresp not low during hresetn");
            reset_edges++;
            hwdata <= '0;
            if (reset_edges >= reset_length + 1) begin
                hresetn <= 1'b1;
                in_reset = 1'b0;
                drive_next();
            end else begin
                hsel <= 1'b0;
                htrans <= 2'b00;
            end
        end else begin
            if (data_id >= 0) begin
                if (hreadyout !== 1'b1) begin
                    if (hresp === 1'b1) req_error_cycles[data_id]++;
                    else req_wait_cycles[data_id]++;
                    if (req_wait_cycles[data_id] > 16) begin
                        report("slave stuck in wait states");
                        complete(data_id);
                        data_id = -1;
                    end
                end else begin
                    complete(data_id);
                    data_id = -1;
                end
            end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                report("no OKAY response to an idle cycle");
            end
            if (hreadyout === 1'b1) begin
                data_id = address_id;
                hwdata <= data_id >= 0 && req_write[data_id] ? req_wdata[data_id] : 32'h0;
                drive_next();
            end
        end
    end

endmodule
