#!/bin/bash
# Deliberate test fault: the top's constraints without the APB clock, whose registers are then untimed.
sed '/^create_clock -name pclk /d' "$1" > "$2"
