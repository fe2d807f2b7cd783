# The 1.125 GHz grade, the main product: flow/config.mk and flow/back_end.mk
# hold its settings.
export CLOCK_PERIOD_PS = 888.9
