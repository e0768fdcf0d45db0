# outputs whose logic the change rewrites, besides the new registers
hrdata[*]
