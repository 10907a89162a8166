# Arguments of the patch generator: each new register's twin, by name, and the registers that a clear zeroes
--twin _clear$=_read$
--twin clear_holding=holding
--zero \\u_stats([0-3])\.sum\[[0-9]+\]\$_DFF_P_=\\u_stats\1.update_clear$_DFF_P_
