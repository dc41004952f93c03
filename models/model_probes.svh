`ifndef MODEL_PROBES_SVH
`define MODEL_PROBES_SVH

// The behavioural models of the clock gate and the register file report here, so that the
// testbench can judge every instance without naming the design's hierarchy, which sign-off
// flattens for its mutant runs.
package model_probes;

    // CLOCK GATES
    string       gate_name [$];
    int unsigned gate_rises [$];                 // rising edges of each gated clock

    function automatic int enrol_gate(string name);
        gate_name.push_back(name);
        gate_rises.push_back(0);
        return gate_name.size() - 1;
    endfunction

    // REGISTER FILES
    string       regfile_name [$];
    int unsigned regfile_writes [$];             // rising write clock edges with wen_in not low
    logic [4:0]  regfile_address [$];            // waddr_in of the last of them

    function automatic int enrol_regfile(string name);
        regfile_name.push_back(name);
        regfile_writes.push_back(0);
        regfile_address.push_back('x);
        return regfile_name.size() - 1;
    endfunction

endpackage

`endif
