# Functional trial patch on the release 1.4 base (run 54): a change of the
# RTL made on metal alone, to prove the functional path of the stage

name = "notice"
base = "run 54"
function_neutral = false
reason = "trial of the functional path: the transmit side sets the NOTICE flag again while its domain is cleared by a flush"

# From the project's root; the stage synthesizes the changed RTL and
# connects the logic that differs from the base on spares
rtl_patch = "eco/notice.diff"
