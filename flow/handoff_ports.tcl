# ----------------------------------------------------------------------------
# handoff_ports.tcl    Port groups and budgets of the hand-off timing
# ----------------------------------------------------------------------------

# Group, direction, the specification's budget in ns, and the port patterns
set port_groups {
    s_axis      input   3.3  {s_axis_*}
    s_axis      output  3.3  {s_axis_*}
    m_axis      input   3.8  {m_axis_*}
    m_axis      output  3.8  {m_axis_*}
    s_axil      input   8.3  {s_axil_*}
    s_axil/irq  output  8.3  {s_axil_* irq}
    scan        input   3.3  {scan_*}
    scan        output  3.3  {scan_*}
}
