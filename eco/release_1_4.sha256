c141fac6d6607597422c216f64289897a3cde8953ed8b0142d8e5d1b3fbe41ce  elnath_rcu/final.def
0d3aacd8681bd55344d49deeb1e65c9f0d325919344472788eece50f1aa11f7a  rcu_channel/final.def
