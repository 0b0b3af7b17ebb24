# expect-fail: routing layers: settings
# Signals allowed up to M9, where only the supply mesh may run.
set core_utilization 46
set signal_layers    {M1 M9}
set clock_layers     {M4 M7}
