#!/usr/bin/env python3
# Macro Liberty generator

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import views  # noqa: E402

# The timing figures are estimates. They are the kit's fakeram7 Liberty
# figures at TT (in ps and fF), scaled to the other corners by the ratio of
# the kit's DFFHQNx1 clock-to-output (SS 1.50, FF 0.71 of TT). Hold stays
# at 50 ps in every corner, as the memories need it.
TYPICAL = {
    "clock_to_output": 218.0,
    "setup": 50.0,
    "hold": 50.0,
    "min_period": 157.0,
    "slew_index": (9.0, 227.0),
    "load_index": (5.0, 500.0),
    "input_capacitance": 5.0,
    "clock_capacitance": 25.0,
    "max_capacitance": 500.0,
    "leakage": 128.9e6,
}

CORNERS = {
    "slow": {"scale": 1.50, "process": "SS", "voltage": 0.63, "temperature": 100},
    "typical": {"scale": 1.00, "process": "TT", "voltage": 0.70, "temperature": 25},
    "fast": {"scale": 0.71, "process": "FF", "voltage": 0.77, "temperature": 0},
}


def related_clock(pin, clocks):
    if "clk" in clocks:
        return "clk"
    return "rclk" if pin.startswith("r") else "wclk"


def table(values):
    return ", ".join(f"{value:.1f}" for value in values)


def constraint(kind, clock, value, slews):
    rows = f'"{table([value, value])}", "{table([value, value])}"'
    return f"""      timing () {{
        related_pin : "{clock}";
        timing_type : {kind}_rising;
        rise_constraint (constraint_2x2) {{
          index_1 ("{table(slews)}");
          index_2 ("{table(slews)}");
          values ({rows});
        }}
        fall_constraint (constraint_2x2) {{
          index_1 ("{table(slews)}");
          index_2 ("{table(slews)}");
          values ({rows});
        }}
      }}
"""


def write_cell(macro, size, pins, corner):
    scale = CORNERS[corner]["scale"]
    slews = [value * scale for value in TYPICAL["slew_index"]]
    loads = TYPICAL["load_index"]
    delay = TYPICAL["clock_to_output"] * scale
    setup = TYPICAL["setup"] * scale
    hold = TYPICAL["hold"]
    clocks = [name for name in pins if name in views.CLOCKS]
    lines = []

    # Bus types
    for width in sorted({width for _, width in pins.values() if width}):
        lines.append(f"""  type (bus{width}) {{
    base_type : array;
    data_type : bit;
    bit_width : {width};
    bit_from : {width - 1};
    bit_to : 0;
    downto : true;
  }}
""")

    lines.append(f"""  cell ({macro}) {{
    area : {size[0] * size[1]:.3f};
    interface_timing : true;
    cell_leakage_power : {TYPICAL["leakage"] * scale:.1f};
""")

    # Clocks, outputs, inputs
    for name, (direction, width) in pins.items():
        group = f"bus ({name}) {{\n      bus_type : bus{width};" if width else f"pin ({name}) {{"
        if name in clocks:
            lines.append(f"""    {group}
      direction : input;
      clock : true;
      capacitance : {TYPICAL["clock_capacitance"]:.1f};
      min_period : {TYPICAL["min_period"] * scale:.1f};
    }}
""")
        elif direction == "output":
            clock = related_clock(name, clocks)
            lines.append(f"""    {group}
      direction : output;
      max_capacitance : {TYPICAL["max_capacitance"]:.1f};
      timing () {{
        related_pin : "{clock}";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_2x2) {{
          index_1 ("{table(slews)}");
          index_2 ("{table(loads)}");
          values ("{table([delay, delay])}", "{table([delay, delay])}");
        }}
        cell_fall (delay_2x2) {{
          index_1 ("{table(slews)}");
          index_2 ("{table(loads)}");
          values ("{table([delay, delay])}", "{table([delay, delay])}");
        }}
        rise_transition (slew_2) {{
          index_1 ("{table(loads)}");
          values ("{table(slews)}");
        }}
        fall_transition (slew_2) {{
          index_1 ("{table(loads)}");
          values ("{table(slews)}");
        }}
      }}
    }}
""")
        else:
            clock = related_clock(name, clocks)
            lines.append(f"""    {group}
      direction : input;
      capacitance : {TYPICAL["input_capacitance"]:.1f};
      max_transition : {slews[1]:.1f};
""")
            lines.append(constraint("setup", clock, setup, slews))
            lines.append(constraint("hold", clock, hold, slews))
            lines.append("    }\n")
    lines.append("  }\n")
    return "".join(lines)


def write_library(macro, size, pins, corner):
    conditions = CORNERS[corner]
    name = f"PVT_{conditions['voltage']:.2f}V_{conditions['temperature']}C".replace("0.", "0P")
    return f"""/* Written by macros/make_liberty.py from the kit's LEF of {macro}. Timing figures are estimates. */
library ({macro}_{corner}) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_voltage : {conditions["voltage"]};
  nom_temperature : {conditions["temperature"]};
  operating_conditions ({name}) {{
    process : 1;
    voltage : {conditions["voltage"]};
    temperature : {conditions["temperature"]};
  }}
  default_operating_conditions : {name};
  slew_lower_threshold_pct_rise : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_fall : 80;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  lu_table_template (delay_2x2) {{
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("1, 2");
    index_2 ("1, 2");
  }}
  lu_table_template (slew_2) {{
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 2");
  }}
  lu_table_template (constraint_2x2) {{
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("1, 2");
    index_2 ("1, 2");
  }}
{write_cell(macro, size, pins, corner)}}}
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef-dir", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    for macro in views.MACROS:
        size, pins, _ = views.read_lef(os.path.join(arguments.lef_dir, f"{macro}.lef"), macro)
        for corner in CORNERS:
            path = os.path.join(arguments.out, f"{macro}_{corner}.lib")
            with open(path, "w") as output:
                output.write(write_library(macro, size, pins, corner))
            print(f"make_liberty: wrote {path}")


if __name__ == "__main__":
    main()
