// ==========================================================================
// errors.rs
// Bad and unsupported inputs to grouper plan
// ==========================================================================

mod common;

use common::*;
use std::ffi::OsStr;

// ==========================================================================
// Files that do not parse
// ==========================================================================

#[test]
fn cell_lef_syntax_error_names_file_and_line() {
    let work = Work::new("error-cell-lef");
    let lef = work.file("cells.lef");
    replace_once(&lef, "SIZE 0.324 BY 0.27 ;", "SIZE 0.324 BY ;");
    let line = line_of(&lef, "SIZE 0.324 BY ;");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "cells.lef", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn partition_lef_syntax_error_leaves_old_outputs() {
    let work = Work::new("error-partition-lef");
    let lef = work.file("part_dst.lef");
    replace_once(&lef, "SIZE 108 BY 54 ;", "SIZE 108 BY fifty_four ;");
    let line = line_of(&lef, "fifty_four");

    let before = stale_outputs(&work.out);
    let run = work.plan();
    assert_input_error(&run, "part_dst.lef", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn tech_lef_mismatched_end_names_file_and_line() {
    let work = Work::new("error-tech-lef");
    let lef = work.file("tech.lef");
    replace_once(&lef, "END M5\n", "END M5X\n");
    let line = line_of(&lef, "END M5X");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "tech.lef", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn def_syntax_error_names_file_and_line() {
    let work = Work::new("error-def");
    let def = work.file("start.def");
    replace_once(
        &def,
        "- u_dst1 part_dst + FIXED ( 167400 16200 ) FN ;",
        "- u_dst1 part_dst + FIXED ( 167400 ) FN ;",
    );
    let line = line_of(&def, "- u_dst1 part_dst");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "start.def", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn verilog_syntax_error_names_file_and_line() {
    let work = Work::new("error-verilog");
    let verilog = work.file("start.v");
    replace_once(
        &verilog,
        "    .wr_data(wr1_data),",
        "    .wr_data(wr1_data,",
    );
    let line = line_of(&verilog, ".wr_data(wr1_data,");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "start.v", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn liberty_syntax_error_names_file_and_line() {
    let work = Work::new("error-liberty");
    let liberty = work.file("asap7_fast.lib");
    replace_once(
        &liberty,
        "cell (INVx4_ASAP7_75t_R) {",
        "cell (INVx4_ASAP7_75t_R {",
    );
    let line = line_of(&liberty, "cell (INVx4_ASAP7_75t_R {");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "asap7_fast.lib", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn partition_liberty_syntax_error_names_file_and_line() {
    let work = Work::new("error-partition-liberty");
    let liberty = work.file("parts_slow.lib");
    replace_once(&liberty, "  cell (part_dst) {", "  cell (part_dst) {{");
    let line = line_of(&liberty, "cell (part_dst) {{");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "parts_slow.lib", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn sdc_syntax_error_names_file_and_line() {
    let work = Work::new("error-sdc");
    let sdc = work.file("func.sdc");
    replace_once(
        &sdc,
        "-name core_clk -period 400.0000",
        "-name core_clk -period four_hundred",
    );
    let line = line_of(&sdc, "four_hundred");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "func.sdc", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn bus_table_syntax_error_names_file_and_line() {
    let work = Work::new("error-bus-table");
    let table = work.file("buses.toml");
    replace_once(&table, "round_trip_max = 1\n", "round_trip_max = = 1\n");
    let line = line_of(&table, "round_trip_max = = 1");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "buses.toml", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn settings_syntax_error_names_file_and_line() {
    let work = Work::new("error-settings");
    let settings = work.settings();
    replace_once(&settings, "[grid]\n", "[grid\n");
    let line = line_of(&settings, "[grid");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "settings.toml", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn settings_unknown_key_names_file_line_and_key() {
    let work = Work::new("error-settings-key");
    let settings = work.settings();
    replace_once(
        &settings,
        "tile_um = 10.0\n",
        "tile_um = 10.0\nmesh_um = 5.0\n",
    );
    let line = line_of(&settings, "mesh_um");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "settings.toml", Some(line), &["mesh_um"]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn layer_rc_unknown_command_names_file_and_line() {
    let work = Work::new("error-layer-rc");
    let rc = work.file("layer_rc.tcl");
    replace_once(
        &rc,
        "set_layer_rc -via V8 -resistance 6.30E-03",
        "set_via_resistance V8 6.30E-03",
    );
    let line = line_of(&rc, "set_via_resistance");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "layer_rc.tcl", Some(line), &["set_via_resistance"]);
    assert_untouched(&work.out, &before, &run);
}

// Every bit of tx0_cr runs from its port buffer straight into its
// partition. The start registers every chip pin whether or not it gives an
// arrival file.
#[test]
fn chip_port_bus_without_io_registers_names_bus_and_bit() {
    let work = Work::new("error-no-io-register");
    replace_once(
        &work.settings(),
        "clock_arrivals = \"clock_arrivals.json\"\n",
        "",
    );
    let verilog = work.file("start.v");
    let def = work.file("start.def");
    for bit in 0..2 {
        let register = format!("u_ioreg_tx0_credit_{bit}");
        let (pad, core) = (
            format!("tx0_credit_pad[{bit}]"),
            format!("tx0_credit_core[{bit}]"),
        );
        cut(
            &verilog,
            &format!("  DFFHQx4_ASAP7_75t_R {register} "),
            "\n",
        );
        replace_once(&verilog, &format!(".Y({pad}));"), &format!(".Y({core}));"));
        cut(&def, &format!("    - {register} "), "\n");
        cut(&def, &format!("    - {pad} "), "\n");
        replace_once(&def, &format!(" ( {register} CLK )"), "");
        replace_once(
            &def,
            &format!("- {core} ( {register} Q )"),
            &format!("- {core} ( u_pbuf_tx0_credit_{bit} Y )"),
        );
    }
    add_to_count(&def, "COMPONENTS", -2);
    add_to_count(&def, "NETS", -2);

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["tx0_cr", "I/O register"]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn clock_arrivals_syntax_error_names_file_and_line() {
    let work = Work::new("error-clock-arrivals");
    let arrivals = work.file("clock_arrivals.json");
    replace_once(&arrivals, "\"version\": 2,", "\"version\": 2,,");
    let line = line_of(&arrivals, "\"version\": 2,,");

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "clock_arrivals.json", Some(line), &[]);
    assert_untouched(&work.out, &before, &run);
}

// ==========================================================================
// SDC commands
// ==========================================================================

#[test]
fn unsupported_sdc_command_names_file_and_line() {
    let work = Work::new("error-sdc-command");
    let sdc = work.file("coresync.sdc");
    let line = append(
        &sdc,
        "set_input_transition 20.0000 [get_ports {rx0_data[0]}]\n",
    );

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "coresync.sdc", Some(line), &["set_input_transition"]);
    assert_untouched(&work.out, &before, &run);
}

// Every command of the supported list, each with no effect on the buses.
// The port clock of coresync becomes a clock generated from the core clock.
#[test]
fn sdc_accepts_every_listed_command() {
    let work = Work::new("sdc-listed-commands");
    replace_once(
        &work.file("coresync.sdc"),
        "create_clock -name port_clk -period 400.0000 [get_ports {port_clk}]",
        "create_generated_clock -name port_clk -source [get_ports {core_clk}] -divide_by 1 [get_ports {port_clk}]",
    );
    append(
        &work.file("func.sdc"),
        "set_units -time ps -capacitance fF\n\
         set_clock_latency -source 0.0000 [get_clocks {core_clk}]\n\
         set_propagated_clock [get_clocks {port_clk}]\n\
         set_case_analysis 1 [get_ports {rst_n}]\n\
         set_max_delay 1000.0000 -from [get_ports {rst_n}]\n\
         set_min_delay 0.0000 -from [get_ports {rst_n}]\n\
         set_multicycle_path -setup 2 -from [get_ports {rst_n}]\n\
         set_max_capacitance 60.0000 [current_design]\n\
         set_max_fanout 20.0000 [current_design]\n",
    );

    let run = work.plan();
    run.assert_ok();
    for name in OUTPUTS {
        assert!(
            work.out.join(name).is_file(),
            "{} missing\n{}",
            name,
            run.dump()
        );
    }
}

// ==========================================================================
// Bus nets
// ==========================================================================

// A spare buffer on wr0 bit 2 gives the net a second load
#[test]
fn bus_bit_with_two_loads_names_bus_bit_and_pins() {
    let work = Work::new("error-two-loads");
    replace_once(
        &work.file("start.v"),
        "\nendmodule",
        "\n  BUFx2_ASAP7_75t_R u_spare (.A(wr0_data[2]), .Y());\n\nendmodule",
    );
    let def = work.file("start.def");
    add_to_count(&def, "COMPONENTS", 1);
    replace_once(
        &def,
        "END COMPONENTS",
        "    - u_spare BUFx2_ASAP7_75t_R + PLACED ( 100008 299700 ) N ;\nEND COMPONENTS",
    );
    replace_once(
        &def,
        "- wr0_data[2] ( u_src0 wr0_data[2] ) ( u_dst0 wr_data[2] )",
        "- wr0_data[2] ( u_src0 wr0_data[2] ) ( u_dst0 wr_data[2] ) ( u_spare A )",
    );

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["wr0", "u_spare"]);
    assert!(
        numbers(&run.text()).contains(&2),
        "message does not give bit 2\n{}",
        run.dump()
    );
    assert_untouched(&work.out, &before, &run);
}

// tx0 bit 1 wired straight from its I/O register to its chip pin
#[test]
fn chip_port_bus_without_port_buffer_names_bus_and_bit() {
    let work = Work::new("error-no-port-buffer");
    let verilog = work.file("start.v");
    replace_once(
        &verilog,
        "  BUFx2_ASAP7_75t_R u_pbuf_tx0_data_1 (.A(tx0_data_pad[1]), .Y(tx0_data[1]));\n",
        "",
    );
    replace_once(
        &verilog,
        ".D(tx0_data_core[1]), .Q(tx0_data_pad[1]));",
        ".D(tx0_data_core[1]), .Q(tx0_data[1]));",
    );
    let def = work.file("start.def");
    cut(&def, "    - u_pbuf_tx0_data_1 ", "\n");
    cut(&def, "    - tx0_data_pad[1] ", "\n");
    replace_once(
        &def,
        "- tx0_data[1] ( u_pbuf_tx0_data_1 Y ) ( PIN tx0_data[1] )",
        "- tx0_data[1] ( u_ioreg_tx0_data_1 Q ) ( PIN tx0_data[1] )",
    );
    add_to_count(&def, "COMPONENTS", -1);
    add_to_count(&def, "NETS", -1);

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["tx0"]);
    assert!(
        numbers(&run.text()).contains(&1),
        "message does not give bit 1\n{}",
        run.dump()
    );
    assert_untouched(&work.out, &before, &run);
}

// ==========================================================================
// Orientations
// ==========================================================================

#[test]
fn instance_placed_s_is_refused() {
    let work = Work::new("error-orient-s");
    replace_once(
        &work.file("start.def"),
        "+ FIXED ( 167400 16200 ) FN ;",
        "+ FIXED ( 167400 16200 ) S ;",
    );

    let before = stale_outputs(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["u_dst1", "S"]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn rotated_instances_are_refused() {
    for orient in ["E", "W", "FE", "FW"] {
        let work = Work::new(&format!("error-orient-{}", orient));
        replace_once(
            &work.file("start.def"),
            "+ FIXED ( 16200 16200 ) N ;",
            &format!("+ FIXED ( 16200 16200 ) {} ;", orient),
        );

        let before = snapshot(&work.out);
        let run = work.plan();
        assert_check_error(&run, &["u_dst0", orient]);
        assert_untouched(&work.out, &before, &run);
    }
}

// ==========================================================================
// Islands
// ==========================================================================

// One island of part_dst at (10, 5) to (20, 15) um in master coordinates:
// on u_dst0 (N) at its own place, on u_dst1 (FN, 108 um wide) mirrored
// about the master's vertical axis unless `mirrored` is false
fn with_islands(name: &str, mirrored: bool) -> Work {
    let work = Work::new(name);
    let (x0, x1) = if mirrored {
        (167_400 + 88_000, 167_400 + 98_000)
    } else {
        (167_400 + 10_000, 167_400 + 20_000)
    };
    replace_once(
        &work.file("start.def"),
        "\nCOMPONENTS ",
        &format!(
            "\nREGIONS 2 ;\n    - island_dst0 ( 26200 21200 ) ( 36200 31200 ) + TYPE FENCE ;\n    \
             - island_dst1 ( {x0} 21200 ) ( {x1} 31200 ) + TYPE FENCE ;\nEND REGIONS\n\nCOMPONENTS "
        ),
    );
    work
}

#[test]
fn islands_that_agree_through_the_mirroring_are_accepted() {
    with_islands("islands-mirrored", true).plan().assert_ok();
}

#[test]
fn islands_that_differ_after_the_instance_transform_are_refused() {
    let work = with_islands("error-islands-unmirrored", false);
    let before = snapshot(&work.out);
    let run = work.plan();
    assert_input_error(&run, "start.def", None, &["u_dst1", "u_dst0", "islands"]);
    assert_untouched(&work.out, &before, &run);
}

// ==========================================================================
// Clocks and dont-touch
// ==========================================================================

#[test]
fn bus_clock_that_is_no_sdc_clock_names_bus_mode_and_net() {
    // rst_n exists but is no clock; core_gclk does not exist
    for net in ["rst_n", "core_gclk"] {
        let work = Work::new(&format!("error-bus-clock-{}", net));
        replace_after(
            &work.file("buses.toml"),
            "name           = \"wr1\"",
            "clock          = { func = \"core_clk\", coresync = \"core_clk\" }",
            &format!(
                "clock          = {{ func = \"core_clk\", coresync = \"{}\" }}",
                net
            ),
        );

        let before = snapshot(&work.out);
        let run = work.plan();
        assert_check_error(&run, &["wr1", "coresync", net]);
        assert_untouched(&work.out, &before, &run);
    }
}

#[test]
fn dont_touch_on_bus_net_names_net() {
    let work = Work::new("error-dont-touch-bus");
    append(
        &work.file("func.sdc"),
        "set_dont_touch [get_nets {wr0_data[3]}]\n",
    );

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["wr0_data[3]"]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn dont_touch_on_clock_net_names_net() {
    let work = Work::new("error-dont-touch-clock");
    append(
        &work.file("coresync.sdc"),
        "set_dont_touch [get_nets {core_clk}]\n",
    );

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["core_clk"]);
    assert_untouched(&work.out, &before, &run);
}

// ==========================================================================
// Cell set
// ==========================================================================

#[test]
fn repeater_missing_from_lef_names_master() {
    let work = Work::new("error-cell-lef-missing");
    cut(
        &work.file("cells.lef"),
        "MACRO INVx4_ASAP7_75t_R\n",
        "END INVx4_ASAP7_75t_R\n",
    );

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["INVx4_ASAP7_75t_R"]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn repeater_missing_from_fast_liberty_names_master_and_corner() {
    let work = Work::new("error-cell-liberty-missing");
    let liberty = work.file("asap7_fast.lib");
    let text = read(&liberty);
    let start = text.find("  cell (INVx4_ASAP7_75t_R) {").unwrap();
    let end = text.rfind("\n}").unwrap();
    std::fs::write(&liberty, format!("{}{}", &text[..start], &text[end + 1..])).unwrap();

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["INVx4_ASAP7_75t_R", "fast"]);
    assert_untouched(&work.out, &before, &run);
}

#[test]
fn stage_flop_missing_everywhere_names_master() {
    let work = Work::new("error-flop-missing");
    replace_once(
        &work.settings(),
        "flop      = \"DFFHQNx1_ASAP7_75t_R\"",
        "flop      = \"DFFHQNx2_ASAP7_75t_R\"",
    );

    let before = snapshot(&work.out);
    let run = work.plan();
    assert_check_error(&run, &["DFFHQNx2_ASAP7_75t_R"]);
    assert_untouched(&work.out, &before, &run);
}

// ==========================================================================
// Other commands
// ==========================================================================

#[test]
fn apply_rejects_change_list_that_does_not_parse() {
    let work = Work::new("error-apply-json");
    let changes = work.root.join("changes.jsonl");
    let sha = sha256::hex(read(&work.file("buses.toml")).as_bytes());
    std::fs::write(
        &changes,
        format!(
            "{{\"op\": \"header\", \"version\": 1, \"design\": \"swc\", \"dbu_per_um\": 1000, \"bus_table_sha256\": \"{}\"}}\n\
             {{\"op\": \"add_net\", \"net\": \"gbp_wr0_s1_b0\", \"bus\": \"wr0\"}}\n\
             {{\"op\": \"add_inst\", \"inst\": \n",
            sha
        ),
    )
    .unwrap();

    let run = grouper(os([
        &"apply",
        &"--changes",
        &changes,
        &"--verilog",
        &work.file("start.v"),
        &"--def",
        &work.file("start.def"),
        &"--out",
        &work.out,
    ]));
    assert_input_error(&run, "changes.jsonl", Some(3), &[]);
    assert_untouched(&work.out, &None, &run);
}

#[test]
fn apply_rejects_unknown_operation() {
    let work = Work::new("error-apply-op");
    let changes = work.root.join("changes.jsonl");
    let sha = sha256::hex(read(&work.file("buses.toml")).as_bytes());
    std::fs::write(
        &changes,
        format!(
            "{{\"op\": \"header\", \"version\": 1, \"design\": \"swc\", \"dbu_per_um\": 1000, \"bus_table_sha256\": \"{}\"}}\n\
             {{\"op\": \"rotate_inst\", \"inst\": \"u_dst1\", \"orient\": \"S\"}}\n",
            sha
        ),
    )
    .unwrap();

    let run = grouper(os([
        &"apply",
        &"--changes",
        &changes,
        &"--verilog",
        &work.file("start.v"),
        &"--def",
        &work.file("start.def"),
        &"--out",
        &work.out,
    ]));
    assert_input_error(&run, "changes.jsonl", Some(2), &["rotate_inst"]);
    assert_untouched(&work.out, &None, &run);
}

#[test]
fn check_rejects_netlist_that_does_not_parse() {
    let work = Work::new("error-check-verilog");
    let verilog = work.file("start.v");
    replace_once(&verilog, "  wire [7:0] wr1_data;", "  wire [7:0 wr1_data;");
    let line = line_of(&verilog, "wire [7:0 wr1_data;");

    let run = grouper(os([
        &"check",
        &"--table",
        &work.file("buses.toml"),
        &"--verilog",
        &verilog,
    ]));
    assert_input_error(&run, "start.v", Some(line), &[]);
}

// ==========================================================================
// Partition pins without an arc
// ==========================================================================

// The receiving partition's wr_data bus keeps its setup and hold arcs on
// bit 0 only, or on no bit at all
fn strip_wr_data_arcs(path: &std::path::Path, keep_bit_0: bool) {
    let text = read(path);
    let start = text.find("    bus (wr_data) {").unwrap();
    let first = start + text[start..].find("      timing () {").unwrap();
    let end = start + text[start..].find("    bus (wr_credit) {").unwrap();
    let close = text[..end].rfind("    }").unwrap();
    let arcs = &text[first..close];
    let bit_0 = if keep_bit_0 {
        format!("      pin (wr_data[0]) {{\n{}      }}\n", arcs)
    } else {
        String::new()
    };
    let edited = format!("{}{}{}", &text[..first], bit_0, &text[close..]);
    std::fs::write(path, edited).unwrap();
}

#[test]
fn input_without_arc_takes_a_sibling_bit_arc() {
    let work = Work::new("sibling-arc");
    for name in ["parts_slow.lib", "parts_fast.lib"] {
        strip_wr_data_arcs(&work.file(name), true);
    }
    work.plan().assert_ok();
}

#[test]
fn bus_without_any_setup_arc_names_the_pin() {
    let work = Work::new("no-arc");
    for name in ["parts_slow.lib", "parts_fast.lib"] {
        strip_wr_data_arcs(&work.file(name), false);
    }

    let before = snapshot(&work.out);
    let run = work.plan();
    assert!(
        run.text().contains("has no setup arc"),
        "unexpected output:\n{}",
        run.dump()
    );
    assert_untouched(&work.out, &before, &run);
}

// ==========================================================================
// Command line
// ==========================================================================

#[test]
fn missing_option_is_named_on_one_line() {
    let work = Work::new("missing-out");
    let settings = work.settings();
    let run = grouper([OsStr::new("plan"), settings.as_os_str()]);
    assert_eq!(run.code, Some(1), "{}", run.dump());
    assert_eq!(run.lines().len(), 1, "{}", run.dump());
    assert!(run.stderr.contains("--out"), "{}", run.dump());

    let run = grouper(["apply", "--changes", "changes.jsonl"]);
    assert_eq!(run.code, Some(1), "{}", run.dump());
    assert_eq!(run.lines().len(), 1, "{}", run.dump());
    for option in ["--verilog", "--def", "--out"] {
        assert!(run.stderr.contains(option), "{}", run.dump());
    }
}
