# Yosys keeps a wire marked keep but still merges the register bits behind it,
# which undoes the RTL's clones. Each such register is split into single-bit
# flops marked keep before synthesis, so every copy survives.
yosys proc
techmap w:* a:keep %i %ci1 {t:$*dff*} %i
setattr -set keep 1 {t:$_*DFF*}
