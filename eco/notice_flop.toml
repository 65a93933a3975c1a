# Functional trial patch on the release 1.4 base (run 54) that adds a
# register: the flush is registered beside the NOTICE flag before it sets it

name = "notice_flop"
base = "run 54"
function_neutral = false
reason = "trial of the functional path with an added register: the transmit side registers the flush's clear and then sets the NOTICE flag again"

rtl_patch = "eco/notice_flop.diff"
